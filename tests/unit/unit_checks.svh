// =============================================================================
// unit_checks.svh : check tally for the unit testbenches
// =============================================================================
// Included inside each testbench module. Every check name is declared first,
// and a declared check that was never evaluated fails the run.

int unsigned check_passes   [string];
int unsigned check_failures [string];
localparam int unsigned FAILURES_SHOWN_MAX = 6;

function automatic void declare_check(input string name);
  check_passes[name]   = 0;
  check_failures[name] = 0;
endfunction

function automatic void check(input bit condition, input string name, input string detail);
  if (!check_passes.exists(name)) begin
    $display("ERROR undeclared check %s", name);
    declare_check(name);
    check_failures[name]++;
  end
  if (condition) begin
    check_passes[name]++;
  end else begin
    check_failures[name]++;
    if (check_failures[name] <= FAILURES_SHOWN_MAX)
      $display("FAIL %s at %0t: %s", name, $time, detail);
  end
endfunction

task automatic finish_checks(input string unit);
  int unsigned failed_checks;
  failed_checks = 0;
  $display("%-30s %-10s %-10s", "check", "passed", "failed");
  foreach (check_passes[name]) begin
    if (check_passes[name] + check_failures[name] == 0) begin
      $display("%-30s %-10s %-10s", name, "not run", "-");
      failed_checks++;
    end else begin
      $display("%-30s %-10s %-10s", name, $sformatf("%0d", check_passes[name]), $sformatf("%0d", check_failures[name]));
      if (check_failures[name] != 0)
        failed_checks++;
    end
  end
  if (failed_checks != 0) begin
    $display("RESULT %s FAIL (%0d checks failed or not run)", unit, failed_checks);
    $fatal(1, "%s failed", unit);
  end
  $display("RESULT %s PASS", unit);
  $finish;
endtask
