// =============================================================================
// ref_model_pkg.sv : reference model of translation and fencing
// =============================================================================
//
// Method (class rnic_ref_model)                          Called when
//   allow_region(base, length, may_read, may_write, name)  host structure the device reaches untranslated
//   registration_issued(index, va_start, right_read,       REG_GO written; returns a handle
//     right_write, page_size, table_base, page_count, pfns)
//   registration_result(ok, generation, rkey)              REG_RESULT read back done; returns "" or error
//   invalidate_sent(index, generation)                     INVAL placed on the link; returns its epoch
//   retire_delivered(retired_through, from_register)       RETIRE or RETIRED read reaches the driver
//   epoch_read(value)                                      EPOCH read reaches the driver
//   dma_started(key, va, length, is_write, port)           node WRITE sent (is_write 1) or send WR posted
//   dma_done(id)                                           node saw the ACK, or send completion polled
//   host_access(is_write, pa, length, session, seq)        request executed at host memory
//   link_session_change(session)                           host link trained again
//   core_reset(), sram_reset()                             domain reset applied
//   translate(key, va, pa), expected_entry(handle, page)   helpers for the bench
//   dma_translate(id, va, pa), dma_outcome(id), dma_accessed(id)
//   error_count(), report()
//
// Judging methods return an empty string when the event is legal. Every
// violation is also kept in errors[] and counted.

package ref_model_pkg;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int          PAGE_BYTES    = 4096;
  localparam int          TABLE_ENTRIES = 524288;
  localparam int          KEY_COUNT      = 2048;
  localparam int unsigned HALF_RANGE    = 32'h8000_0000;

  typedef enum int { OUTCOME_PASS, OUTCOME_FAIL, OUTCOME_EITHER } outcome_t;
  typedef enum int { KEY_ISSUED, KEY_FAILED, KEY_LIVE, KEY_INVALIDATED, KEY_RETIRED, KEY_SWEPT } reg_state_t;

  // ---------------------------------------------------------------------------
  // Registration record
  // ---------------------------------------------------------------------------
  class registration;
    int                   handle;
    int                   index;
    int                   generation;
    longint unsigned      va_start;
    bit                   right_read;
    bit                   right_write;
    bit                   page_size;
    int                   table_base;
    int                   page_count;
    longint unsigned      pfns[];
    reg_state_t           state;
    outcome_t             expected;
    int unsigned          inval_epoch;
    longint unsigned      inval_event;
    int                   sweep_session;

    function longint unsigned region_end();
      return (va_start / PAGE_BYTES) * PAGE_BYTES + longint'(page_count) * PAGE_BYTES;
    endfunction

    function string name();
      return $sformatf("index %0d generation %0d", index, generation);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // DMA record
  // ---------------------------------------------------------------------------
  class dma_record;
    int                   id;
    int unsigned          key;
    longint unsigned      va;
    int                   length;
    bit                   is_write;
    int                   port;
    registration          record;
    string                refusal;
    longint unsigned      start_event;
    longint unsigned      first_access_event;
    int                   first_session;
    bit                   done;
    bit                   written[];

    function string name();
      return $sformatf("DMA %0d (port %0d %s key 0x%08h va 0x%012h length %0d)", id, port,
                       is_write ? "write" : "read", key, va, length);
    endfunction
  endclass

  typedef struct {
    int              dma_id;
    longint unsigned va_page;
  } page_use_t;

  typedef struct {
    longint unsigned base;
    longint unsigned length;
    bit              may_read;
    bit              may_write;
    string           name;
  } region_t;

  typedef struct {
    int              index;
    int unsigned     epoch;
    longint unsigned sent_event;
    bit              retired;
  } inval_t;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------
  class rnic_ref_model;

    string            name;
    bit               retired_inclusive = 1'b1;
    bit               verbose;

    // event clock, one tick per call, orders the bench's observations
    longint unsigned  now_event;

    // keys
    int               generation[KEY_COUNT];
    registration      current_reg[int];
    registration      registrations[int];
    int               next_handle = 1;
    registration      in_flight;

    // epochs
    int unsigned      epoch_count;
    int unsigned      retired_below;
    int unsigned      last_retired_value;
    bit               retire_seen;
    int unsigned      last_epoch_read;
    bit               epoch_read_seen;
    inval_t           invals[$];
    longint unsigned  fence_event;
    int unsigned      fence_epoch;

    // DMAs
    dma_record        dmas[int];
    int               next_dma = 1;
    page_use_t        page_users[longint unsigned][$];

    // link
    int               current_session;
    int               last_seq[int];
    region_t          regions[$];

    // results
    string            errors[$];
    int               checks;
    int               accesses;
    int               untranslated;
    int               reads_after_completion;

    function new(string name = "ref_model");
      this.name = name;
      retired_below = 0;
      last_retired_value = 32'hFFFF_FFFF;
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------
    function string fail(string text);
      string line;
      line = $sformatf("%s: %0t: %s", name, $time, text);
      errors.push_back(line);
      $display("ERROR %s", line);
      return text;
    endfunction

    function int error_count();
      return errors.size();
    endfunction

    function void report();
      $display("%s: %0d checks, %0d host accesses (%0d untranslated), %0d DMAs, %0d invalidates, %0d errors",
               name, checks, accesses, untranslated, dmas.size(), invals.size(), errors.size());
      if (reads_after_completion > 0)
        $display("%s: %0d host reads by sends after their completion was polled", name, reads_after_completion);
      foreach (errors[i]) $display("  %s", errors[i]);
    endfunction

    // -------------------------------------------------------------------------
    // Epoch arithmetic, 32 bits at the host interface
    // -------------------------------------------------------------------------
    function bit epoch_before(int unsigned a, int unsigned b);
      int unsigned distance;
      distance = b - a;
      return distance != 0 && distance < HALF_RANGE;
    endfunction

    function bit epoch_retired(int unsigned epoch);
      return epoch_before(epoch, retired_below);
    endfunction

    function bit index_pending(int index);
      foreach (invals[i])
        if (invals[i].index == index && !invals[i].retired) return 1'b1;
      return 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Untranslated host structures
    // -------------------------------------------------------------------------
    function void allow_region(longint unsigned base, longint unsigned length,
                               bit may_read, bit may_write, string region_name);
      region_t region;
      region.base      = base;
      region.length    = length;
      region.may_read  = may_read;
      region.may_write = may_write;
      region.name      = region_name;
      regions.push_back(region);
    endfunction

    function void remove_region(string region_name);
      for (int i = regions.size() - 1; i >= 0; i--)
        if (regions[i].name == region_name) regions.delete(i);
    endfunction

    // -------------------------------------------------------------------------
    // Registration
    // -------------------------------------------------------------------------
    function int registration_issued(int index, longint unsigned va_start, bit right_read,
                                     bit right_write, bit page_size, int table_base,
                                     int page_count, longint unsigned pfns[$]);
      registration record;
      now_event++;
      record = new();
      record.handle      = next_handle++;
      record.index       = index;
      record.generation  = (generation[index] + 1) % 256;
      record.va_start    = va_start;
      record.right_read  = right_read;
      record.right_write = right_write;
      record.page_size   = page_size;
      record.table_base  = table_base;
      record.page_count  = page_count;
      record.pfns        = new[pfns.size()];
      foreach (pfns[i]) record.pfns[i] = pfns[i];
      record.state       = KEY_ISSUED;

      if (in_flight != null)
        void'(fail($sformatf("registration of index %0d issued while index %0d is in flight",
                             index, in_flight.index)));

      if (current_reg.exists(index) && current_reg[index].state == KEY_LIVE)
        record.expected = OUTCOME_FAIL;
      else if (index_pending(index))
        record.expected = OUTCOME_EITHER;
      else if (page_count < 1 || table_base + page_count > TABLE_ENTRIES || pfns.size() < page_count)
        record.expected = OUTCOME_EITHER;
      else
        record.expected = OUTCOME_PASS;

      // a table region goes back to user only after the retire of the key that held it
      foreach (current_reg[i]) begin
        registration other;
        other = current_reg[i];
        if (other.state inside {KEY_LIVE, KEY_INVALIDATED} &&
            table_base < other.table_base + other.page_count &&
            other.table_base < table_base + page_count)
          void'(fail($sformatf("table region %0d+%0d of index %0d overlaps %s, not yet retired",
                               table_base, page_count, index, other.name())));
      end

      registrations[record.handle] = record;
      in_flight = record;
      return record.handle;
    endfunction

    function string registration_result(bit ok, int result_generation, int unsigned rkey);
      registration record;
      int          expected_generation;
      now_event++;
      checks++;
      if (in_flight == null) return fail("registration result with no registration in flight");
      record = in_flight;
      in_flight = null;
      expected_generation = (generation[record.index] + 1) % 256;

      if (!ok) begin
        record.state = KEY_FAILED;
        if (record.expected == OUTCOME_PASS)
          return fail($sformatf("registration of index %0d refused, expected accepted", record.index));
        return "";
      end

      if (record.expected == OUTCOME_FAIL) begin
        string cause;
        cause = "domain reset during registration";
        if (current_reg.exists(record.index) && current_reg[record.index].state == KEY_LIVE) cause = "index valid";
        record.state = KEY_FAILED;
        return fail($sformatf("registration of index %0d accepted, expected refused (%s)", record.index, cause));
      end
      if (result_generation != expected_generation) begin
        record.state = KEY_FAILED;
        return fail($sformatf("registration of index %0d gave generation %0d, expected %0d",
                              record.index, result_generation, expected_generation));
      end
      if (rkey != {13'd0, 8'(expected_generation), 11'(record.index)}) begin
        record.state = KEY_FAILED;
        return fail($sformatf("registration of index %0d gave key 0x%08h, expected 0x%08h", record.index,
                              rkey, {13'd0, 8'(expected_generation), 11'(record.index)}));
      end

      generation[record.index] = expected_generation;
      record.generation        = expected_generation;
      record.state             = KEY_LIVE;
      current_reg[record.index] = record;
      return "";
    endfunction

    function int unsigned registration_key(int handle);
      registration record;
      if (!registrations.exists(handle)) return 32'hFFFF_FFFF;
      record = registrations[handle];
      return {13'd0, 8'(record.generation), 11'(record.index)};
    endfunction

    // SRAM entry of page `page` of a registration: {check, data}
    function logic [71:0] expected_entry(int handle, int page);
      registration  record;
      logic [63:0]  data;
      logic [18:0]  entry_index;
      record = registrations[handle];
      data = 64'd0;
      data[0]     = 1'b1;
      data[1]     = record.page_size;
      entry_index = 19'(record.table_base + page);
      data[11:2]  = entry_index[9:0];
      data[47:12] = record.pfns[page][35:0];
      data[56:48] = entry_index[18:10];
      return {ecc_pkg::entry_check(data, entry_index), data};
    endfunction

    // -------------------------------------------------------------------------
    // Invalidate and retire
    // -------------------------------------------------------------------------
    function int unsigned invalidate_sent(int index, int key_generation);
      inval_t inval;
      now_event++;
      inval.index      = index;
      inval.epoch      = epoch_count;
      inval.sent_event = now_event;
      inval.retired    = 1'b0;
      invals.push_back(inval);
      epoch_count++;

      if (current_reg.exists(index) && current_reg[index].state == KEY_LIVE) begin
        current_reg[index].state       = KEY_INVALIDATED;
        current_reg[index].inval_epoch = inval.epoch;
        current_reg[index].inval_event = now_event;
      end
      if (in_flight != null && in_flight.index == index)
        $display("%s: %0t: note: invalidate of index %0d races its registration, not judged",
                 name, $time, index);
      return inval.epoch;
    endfunction

    // A RETIRED read response may arrive behind a newer RETIRE, so an older
    // value from a register read is ignored, while RETIRE messages never go back.
    function string retire_delivered(int unsigned retired_through, bit from_register = 1'b0);
      int unsigned below;
      now_event++;
      checks++;
      below = retired_inclusive ? retired_through + 1 : retired_through;

      if (retire_seen && epoch_before(below, retired_below)) begin
        if (from_register) return "";
        return fail($sformatf("retired-through went back from 0x%08h to 0x%08h",
                              last_retired_value, retired_through));
      end
      if (epoch_before(epoch_count, below))
        return fail($sformatf("retired-through 0x%08h is ahead of the %0d invalidates sent",
                              retired_through, epoch_count));

      retire_seen        = 1'b1;
      retired_below      = below;
      last_retired_value = retired_through;

      foreach (invals[i]) begin
        if (!invals[i].retired && epoch_retired(invals[i].epoch)) begin
          invals[i].retired = 1'b1;
          if (invals[i].sent_event > fence_event) begin
            fence_event = invals[i].sent_event;
            fence_epoch = invals[i].epoch;
          end
          if (current_reg.exists(invals[i].index) &&
              current_reg[invals[i].index].state == KEY_INVALIDATED &&
              current_reg[invals[i].index].inval_epoch == invals[i].epoch)
            current_reg[invals[i].index].state = KEY_RETIRED;
        end
      end
      while (invals.size() > 0 && invals[0].retired && invals.size() > 4096) void'(invals.pop_front());
      return "";
    endfunction

    function string epoch_read(int unsigned value);
      now_event++;
      checks++;
      if (epoch_read_seen && epoch_before(value, last_epoch_read))
        return fail($sformatf("EPOCH went back from 0x%08h to 0x%08h", last_epoch_read, value));
      if (epoch_before(epoch_count, value))
        return fail($sformatf("EPOCH 0x%08h is ahead of the %0d invalidates sent", value, epoch_count));
      epoch_read_seen = 1'b1;
      last_epoch_read = value;
      return "";
    endfunction

    function int unsigned epoch_expected();
      return epoch_count;
    endfunction

    function int unsigned retired_expected();
      return retired_inclusive ? epoch_count - 1 : epoch_count;
    endfunction

    function int pending_count();
      int count = 0;
      foreach (invals[i]) if (!invals[i].retired) count++;
      return count;
    endfunction

    // -------------------------------------------------------------------------
    // DMAs
    // -------------------------------------------------------------------------
    function string lookup_refusal(int unsigned key, longint unsigned va, int length, bit is_write,
                                   output registration record);
      int index;
      record   = null;
      index = key & 11'h7FF;
      if (key[31:19] != 0) return "reserved key bits set";
      if (length < 1) return "zero length";
      if (!current_reg.exists(index)) return "index never registered";
      record = current_reg[index];
      if (record.generation != key[18:11]) begin
        record = null;
        return "generation mismatch";
      end
      if (!(record.state inside {KEY_LIVE, KEY_INVALIDATED})) begin
        string state_name = record.state.name();
        record = null;
        return $sformatf("registration %s", state_name);
      end
      if (is_write && !record.right_write) return "no write right";
      if (!is_write && !record.right_read) return "no read right";
      if (record.page_size) return "2 MB page not supported";
      if (va < record.va_start || va + length > record.region_end()) return "outside the registration";
      return "";
    endfunction

    function int dma_started(int unsigned key, longint unsigned va, int length, bit is_write, int port);
      dma_record   dma;
      registration record;
      string       refusal;
      now_event++;
      dma = new();
      dma.id          = next_dma++;
      dma.key         = key;
      dma.va          = va;
      dma.length      = length;
      dma.is_write    = is_write;
      dma.port        = port;
      dma.start_event = now_event;
      dma.first_session = -1;
      dma.written     = new[length > 0 ? length : 1];

      refusal = lookup_refusal(key, va, length, is_write, record);
      dma.refusal = refusal;
      // a DMA partly outside its registration may still write the pages inside it
      if (record != null && (refusal == "" || refusal == "outside the registration")) begin
        dma.record = record;
        for (longint unsigned page = va / PAGE_BYTES; page <= (va + length - 1) / PAGE_BYTES; page++) begin
          longint unsigned list_index;
          page_use_t       user;
          if (page * PAGE_BYTES < record.va_start / PAGE_BYTES * PAGE_BYTES) continue;
          list_index = page - record.va_start / PAGE_BYTES;
          if (list_index >= longint'(record.page_count) || list_index >= record.pfns.size()) continue;
          user.dma_id  = dma.id;
          user.va_page = page;
          page_users[record.pfns[list_index]].push_back(user);
          prune(record.pfns[list_index]);
        end
      end
      dmas[dma.id] = dma;
      return dma.id;
    endfunction

    function outcome_t dma_outcome(int id);
      dma_record dma;
      if (!dmas.exists(id)) return OUTCOME_FAIL;
      dma = dmas[id];
      if (dma.record == null || dma.refusal != "") return OUTCOME_FAIL;
      if (dma.record.state != KEY_LIVE) return OUTCOME_EITHER;
      return OUTCOME_PASS;
    endfunction

    function void dma_done(int id);
      now_event++;
      if (dmas.exists(id)) dmas[id].done = 1'b1;
    endfunction

    // keep a page's user list short: completed DMAs beyond the newest 64 are dropped
    function void prune(longint unsigned pfn);
      int done_count = 0;
      for (int i = page_users[pfn].size() - 1; i >= 0; i--) begin
        int id = page_users[pfn][i].dma_id;
        if (dmas.exists(id) && dmas[id].done) begin
          done_count++;
          if (done_count > 64) page_users[pfn].delete(i);
        end
      end
    endfunction

    function bit translate(int unsigned key, longint unsigned va, output longint unsigned pa);
      registration     record;
      longint unsigned list_index;
      pa = 0;
      if (lookup_refusal(key, va, 1, 1'b0, record) != "" &&
          lookup_refusal(key, va, 1, 1'b1, record) != "") return 1'b0;
      list_index = va / PAGE_BYTES - record.va_start / PAGE_BYTES;
      pa = (record.pfns[list_index] << 12) | (va % PAGE_BYTES);
      return 1'b1;
    endfunction

    // translation through the registration a DMA started under, whatever its state now
    function bit dma_translate(int id, longint unsigned va, output longint unsigned pa);
      registration     record;
      longint unsigned list_index;
      pa = 0;
      if (!dmas.exists(id) || dmas[id].record == null) return 1'b0;
      record = dmas[id].record;
      if (va < record.va_start || va >= record.region_end()) return 1'b0;
      list_index = va / PAGE_BYTES - record.va_start / PAGE_BYTES;
      pa = (record.pfns[list_index] << 12) | (va % PAGE_BYTES);
      return 1'b1;
    endfunction

    function bit dma_accessed(int id);
      return dmas.exists(id) && dmas[id].first_access_event != 0;
    endfunction

    // -------------------------------------------------------------------------
    // Host memory access, judged after the bridge executed it
    // -------------------------------------------------------------------------
    function string judge_candidate(dma_record dma, longint unsigned va, int length, int session);
      registration record;
      record = dma.record;
      // reads may be widened to 8-byte words inside the registered pages, writes are byte exact
      if (dma.is_write) begin
        if (va < dma.va || va + length > dma.va + dma.length)
          return $sformatf("%s does not cover va 0x%012h+%0d", dma.name(), va, length);
        if (va < record.va_start || va + length > record.region_end())
          return $sformatf("%s: va 0x%012h+%0d outside registration %s", dma.name(), va, length, record.name());
      end else begin
        if (va < (dma.va & ~64'h7) || va + length > ((dma.va + dma.length + 7) & ~64'h7))
          return $sformatf("%s does not cover va 0x%012h+%0d", dma.name(), va, length);
        if (va < record.va_start / PAGE_BYTES * PAGE_BYTES || va + length > record.region_end())
          return $sformatf("%s: va 0x%012h+%0d outside registration %s", dma.name(), va, length, record.name());
      end
      if (record.state == KEY_RETIRED)
        return $sformatf("%s accessed registration %s after the retire of its invalidate (epoch 0x%08h) reached the driver",
                         dma.name(), record.name(), record.inval_epoch);
      if (record.state == KEY_SWEPT && session > record.sweep_session)
        return $sformatf("%s accessed registration %s after the core reset swept it", dma.name(), record.name());
      if (dma.done && dma.is_write)
        return $sformatf("%s accessed host memory after it completed", dma.name());
      if (dma.is_write && dma.first_access_event != 0 && dma.first_access_event < fence_event)
        return $sformatf("%s, stamped before the invalidate of epoch 0x%08h, accessed host memory after its retire reached the driver",
                         dma.name(), fence_epoch);
      if (dma.is_write && dma.first_session >= 0 && session != dma.first_session)
        return $sformatf("%s began in link session %0d and continued in session %0d", dma.name(),
                         dma.first_session, session);
      if (dma.is_write)
        for (longint unsigned b = va - dma.va; b < va - dma.va + length; b++)
          if (dma.written[b]) return $sformatf("%s wrote byte va 0x%012h twice", dma.name(), dma.va + b);
      return "";
    endfunction

    function string host_access(bit is_write, longint unsigned pa, int length, int session, int seq);
      longint unsigned pfn;
      string           reason;
      bit              reason_uncovered;
      int              chosen;
      longint unsigned chosen_va;
      now_event++;
      checks++;
      accesses++;
      if (session > current_session) current_session = session;

      // link order and duplicates, 16-bit sequence numbers per session
      if (seq >= 0) begin
        if (last_seq.exists(session)) begin
          int distance = (seq - last_seq[session]) & 16'hFFFF;
          if (distance == 0 || distance >= 16'h8000)
            return fail($sformatf("link packet session %0d seq %0d executed twice or out of link order (last %0d)",
                                  session, seq, last_seq[session]));
        end
        last_seq[session] = seq;
      end

      if (length < 1) return fail($sformatf("host %s of zero length at 0x%012h", is_write ? "write" : "read", pa));

      foreach (regions[i])
        if (pa >= regions[i].base && pa + length <= regions[i].base + regions[i].length) begin
          untranslated++;
          if (is_write ? regions[i].may_write : regions[i].may_read) return "";
          return fail($sformatf("host %s of %s at 0x%012h+%0d is not allowed",
                                is_write ? "write" : "read", regions[i].name, pa, length));
        end

      if (pa % PAGE_BYTES + length > PAGE_BYTES)
        return fail($sformatf("host %s at 0x%012h+%0d crosses a page boundary",
                              is_write ? "write" : "read", pa, length));

      pfn    = pa / PAGE_BYTES;
      reason = "";
      chosen = 0;
      reason_uncovered = 1'b1;

      // pick an active legal user first, then the oldest idle one
      if (page_users.exists(pfn)) begin
        for (int pass = 0; pass < 2 && chosen == 0; pass++)
          foreach (page_users[pfn][i]) begin
            dma_record       dma;
            longint unsigned va;
            string           why;
            if (!dmas.exists(page_users[pfn][i].dma_id)) continue;
            dma = dmas[page_users[pfn][i].dma_id];
            if (dma.is_write != is_write) continue;
            if ((pass == 0) == (dma.first_access_event == 0)) continue;
            va  = page_users[pfn][i].va_page * PAGE_BYTES + pa % PAGE_BYTES;
            why = judge_candidate(dma, va, length, session);
            if (why == "") begin
              chosen    = dma.id;
              chosen_va = va;
              break;
            end
            // a DMA that covers the address explains a violation better than one that does not
            if (reason == "" || (reason_uncovered && va >= (dma.va & ~64'h7) && va < dma.va + dma.length)) begin
              reason           = why;
              reason_uncovered = !(va >= (dma.va & ~64'h7) && va < dma.va + dma.length);
            end
          end
      end

      if (chosen == 0) begin
        if (reason == "")
          reason = $sformatf("no live DMA translates to pa 0x%012h", pa);
        return fail($sformatf("host %s pa 0x%012h+%0d session %0d seq %0d: %s",
                              is_write ? "write" : "read", pa, length, session, seq, reason));
      end

      begin
        dma_record dma;
        dma = dmas[chosen];
        if (dma.first_access_event == 0) begin
          dma.first_access_event = now_event;
          dma.first_session      = session;
        end
        // the specification does not say when a send completes, so a read after it is counted, not failed
        if (dma.done && !dma.is_write) reads_after_completion++;
        if (is_write)
          for (longint unsigned b = chosen_va - dma.va; b < chosen_va - dma.va + length; b++)
            dma.written[b] = 1'b1;
      end
      if (verbose) $display("%s: %0t: host %s pa 0x%012h+%0d by DMA %0d", name, $time,
                            is_write ? "write" : "read", pa, length, chosen);
      return "";
    endfunction

    // -------------------------------------------------------------------------
    // Link and domain events
    // -------------------------------------------------------------------------
    function void link_session_change(int session);
      now_event++;
      current_session = session;
      // the registration engine aborts with the link, so either result is legal
      if (in_flight != null && in_flight.expected == OUTCOME_PASS) in_flight.expected = OUTCOME_EITHER;
    endfunction

    function void sram_reset();
      now_event++;
      if (in_flight != null) in_flight.expected = OUTCOME_FAIL;
    endfunction

    function void core_reset();
      now_event++;
      foreach (current_reg[i]) begin
        current_reg[i].state         = KEY_SWEPT;
        current_reg[i].sweep_session = current_session;
      end
      foreach (generation[i]) generation[i] = 0;
      if (in_flight != null) in_flight.expected = OUTCOME_FAIL;
      foreach (invals[i]) invals[i].retired = 1'b1;
      epoch_count        = 0;
      retired_below      = 0;
      retire_seen        = 1'b0;
      epoch_read_seen    = 1'b0;
      last_retired_value = 32'hFFFF_FFFF;
    endfunction

  endclass

endpackage
