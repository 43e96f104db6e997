// =============================================================================
// phy_mgmt.sv : PHY resets, interrupts and MDIO master
// =============================================================================
module phy_mgmt #(
  parameter bit SIM_SHORT       = 1'b0,
  parameter int PORTS           = 4,
  parameter int PHY_ADDR_BASE   = 0,
  parameter int INT_STATUS_REG  = 19
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ref_tick,

  // PHY pins
  output logic [PORTS-1:0]     phy_reset_n,
  input  logic [PORTS-1:0]     phy_int_n,
  output logic                 mdc,
  output logic                 mdio_o,
  output logic                 mdio_oe,
  input  logic                 mdio_i,

  // Port state
  input  logic [PORTS-1:0]     phy_reset_request,
  output logic [PORTS-1:0]     phy_down,
  output logic [PORTS*16-1:0]  phy_cause,

  // Register access
  input  logic                 mdio_req_valid,
  output logic                 mdio_req_ready,
  input  logic                 mdio_req_write,
  input  logic [4:0]           mdio_req_phy,
  input  logic [4:0]           mdio_req_reg,
  input  logic [15:0]          mdio_req_data,
  output logic                 mdio_rsp_valid,
  output logic [15:0]          mdio_rsp_data
);

  localparam int RESET_US   = SIM_SHORT ? 10 : 10000;
  localparam int SETTLE_US  = SIM_SHORT ? 10 : 5000;
  localparam int POLL_US    = SIM_SHORT ? 20 : 1000;
  localparam int HALF_MDC   = 16;
  localparam int PORT_W     = PORTS > 1 ? $clog2(PORTS) : 1;
  localparam logic [4:0] BMSR = 5'd1;

  // ===========================================================================
  // Interrupt inputs
  // ===========================================================================
  logic [PORTS-1:0] int_sync_n;

  for (genvar n = 0; n < PORTS; n++) begin : g_int
    sync_bit #(.STAGES(2)) int_sync (
      .clk (clk),
      .d   (phy_int_n[n]),
      .q   (int_sync_n[n])
    );
  end

  logic mdio_in;

  sync_bit #(.STAGES(2)) mdio_sync (
    .clk (clk),
    .d   (mdio_i),
    .q   (mdio_in)
  );

  // ===========================================================================
  // MDIO frame engine
  // ===========================================================================
  // A frame is 32 preamble ones, start, opcode, PHY and register address,
  // turnaround and 16 data bits, followed by one released bit time so that
  // a PHY still driving the last read bit never meets the next preamble. MDIO changes after the falling edge of MDC
  // and is sampled at the rising edge, where the PHY's read data of the same
  // bit time is already stable.
  logic [4:0]  mdc_div;
  logic        bit_start;
  logic        bit_sample;
  logic        busy;
  logic        is_read;
  logic [6:0]  bit_index;
  logic [63:0] frame;
  logic [15:0] shift_in;
  logic        op_start;
  logic        op_write;
  logic [4:0]  op_phy;
  logic [4:0]  op_reg;
  logic [15:0] op_data;
  logic        op_done;

  assign bit_start  = mdc_div == 5'd0;
  assign bit_sample = mdc_div == 5'(HALF_MDC);

  always_ff @(posedge clk) begin
    if (rst) begin
      mdc_div <= '0;
      mdc     <= 1'b0;
      busy    <= 1'b0;
      mdio_oe <= 1'b0;
      mdio_o  <= 1'b1;
      op_done <= 1'b0;
    end else begin
      mdc_div <= mdc_div + 1'b1;
      op_done <= 1'b0;
      if (bit_sample)
        mdc <= 1'b1;
      if (bit_start)
        mdc <= 1'b0;

      if (!busy && op_start) begin
        busy      <= 1'b1;
        is_read   <= !op_write;
        bit_index <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, op_write ? 2'b01 : 2'b10, op_phy, op_reg,
                      op_write ? 2'b10 : 2'b00, op_write ? op_data : 16'd0};
      end else if (busy && bit_start) begin
        mdio_o  <= frame[63];
        mdio_oe <= (!is_read || bit_index < 7'd46) && bit_index < 7'd64;
        frame   <= {frame[62:0], 1'b0};
      end else if (busy && bit_sample) begin
        if (bit_index >= 7'd48 && bit_index < 7'd64)
          shift_in <= {shift_in[14:0], mdio_in};
        bit_index <= bit_index + 1'b1;
        if (bit_index == 7'd64) begin
          busy    <= 1'b0;
          op_done <= 1'b1;
        end
      end

      if (!busy && bit_start)
        mdio_oe <= 1'b0;
    end
  end

  // ===========================================================================
  // Port state
  // ===========================================================================
  // An interrupt takes the port down at once. The MDIO reads that follow
  // only collect the cause and wait for the link to return, because one
  // read takes 25.6 us and polling cannot meet the abort bound.
  typedef enum logic [2:0] {
    P_RESET,
    P_SETTLE,
    P_CAUSE,
    P_LINK_FIRST,
    P_LINK_SECOND,
    P_POLL,
    P_UP
  } port_state_t;

  port_state_t      port_state [PORTS];
  logic [13:0]      port_timer [PORTS];
  logic [PORTS-1:0] wants_read;
  logic [PORTS-1:0] served;
  logic [PORT_W-1:0] owner;
  logic             owner_port;

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    assign wants_read[n] = port_state[n] == P_CAUSE || port_state[n] == P_LINK_FIRST ||
                           port_state[n] == P_LINK_SECOND;
    assign phy_down[n]   = port_state[n] != P_UP || !int_sync_n[n];

    always_ff @(posedge clk) begin
      if (rst || phy_reset_request[n]) begin
        port_state[n] <= P_RESET;
        port_timer[n] <= '0;
        phy_reset_n[n] <= 1'b0;
      end else begin
        if (ref_tick)
          port_timer[n] <= port_timer[n] + 1'b1;

        case (port_state[n])
          P_RESET:
            if (ref_tick && port_timer[n] == 14'(RESET_US - 1)) begin
              phy_reset_n[n] <= 1'b1;
              port_timer[n]  <= '0;
              port_state[n]  <= P_SETTLE;
            end

          P_SETTLE:
            if (ref_tick && port_timer[n] == 14'(SETTLE_US - 1))
              port_state[n] <= P_LINK_FIRST;

          P_CAUSE:
            if (served[n])
              port_state[n] <= P_LINK_FIRST;

          P_LINK_FIRST:
            if (served[n])
              port_state[n] <= P_LINK_SECOND;

          P_LINK_SECOND:
            if (served[n]) begin
              port_timer[n] <= '0;
              if (!int_sync_n[n])
                port_state[n] <= P_CAUSE;
              else
                port_state[n] <= port_state_t'(shift_in[2] ? P_UP : P_POLL);
            end

          P_POLL:
            if (!int_sync_n[n])
              port_state[n] <= P_CAUSE;
            else if (ref_tick && port_timer[n] == 14'(POLL_US - 1))
              port_state[n] <= P_LINK_FIRST;

          default:
            if (!int_sync_n[n])
              port_state[n] <= P_CAUSE;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        phy_cause[n * 16 +: 16] <= '0;
      else if (served[n] && port_state[n] == P_CAUSE)
        phy_cause[n * 16 +: 16] <= shift_in;
    end
  end

  // ===========================================================================
  // Scheduler
  // ===========================================================================
  // Port reads go ahead of register access. Ports are served from the one
  // after the last served, so a PHY whose link stays down does not starve
  // the others.
  logic              port_pick_valid;
  logic [PORT_W-1:0] port_pick;
  logic [PORT_W-1:0] last_port;

  always_comb begin
    port_pick_valid = 1'b0;
    port_pick       = '0;
    for (int step = 1; step <= PORTS; step++) begin
      logic [PORT_W-1:0] candidate;
      candidate = PORT_W'((int'(last_port) + step) % PORTS);
      if (!port_pick_valid && wants_read[candidate]) begin
        port_pick_valid = 1'b1;
        port_pick       = PORT_W'(candidate);
      end
    end
  end

  logic launching;
  logic op_start_q;

  // No launch in the cycle a result is handed over, so the next read of
  // that port is chosen from its updated state.
  assign launching      = !busy && !op_start_q && !op_done;
  assign op_start       = op_start_q;
  assign mdio_req_ready = launching && !port_pick_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_start_q     <= 1'b0;
      owner_port     <= 1'b0;
      owner          <= '0;
      last_port      <= '0;
      mdio_rsp_valid <= 1'b0;
    end else begin
      op_start_q     <= 1'b0;
      mdio_rsp_valid <= 1'b0;
      if (launching && port_pick_valid) begin
        op_start_q <= 1'b1;
        owner_port <= 1'b1;
        owner      <= port_pick;
        last_port  <= port_pick;
        op_write   <= 1'b0;
        op_phy     <= 5'(PHY_ADDR_BASE + int'(port_pick));
        op_reg     <= (port_state[port_pick] == P_CAUSE) ? 5'(INT_STATUS_REG) : BMSR;
        op_data    <= '0;
      end else if (mdio_req_valid && mdio_req_ready) begin
        op_start_q <= 1'b1;
        owner_port <= 1'b0;
        op_write   <= mdio_req_write;
        op_phy     <= mdio_req_phy;
        op_reg     <= mdio_req_reg;
        op_data    <= mdio_req_data;
      end
      if (op_done && !owner_port) begin
        mdio_rsp_valid <= 1'b1;
        mdio_rsp_data  <= shift_in;
      end
    end
  end

  always_comb begin
    served = '0;
    if (op_done && owner_port)
      served[owner] = 1'b1;
  end

endmodule
