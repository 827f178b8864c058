// ============================================================================
// reset_results_pkg.sv
// Counts shared by the reset watches
// ============================================================================

package reset_results_pkg;

  timeunit 1ps;
  timeprecision 1fs;

  int watches;
  int armed;
  int samples;
  int unknown;
  int wrong_value;

  // Fails the run unless every watch was armed and saw no fault
  function automatic void report(string bench);
    $display("%s: %0d outputs watched, %0d armed, %0d samples, %0d unknown, %0d not at their reset value",
             bench, watches, armed, samples, unknown, wrong_value);
    if (watches == 0 || armed != watches || samples == 0) begin
      $error("%s: the reset never took effect at every watched output", bench);
    end else if (unknown > 0 || wrong_value > 0) begin
      $error("%s: %0d faulty samples", bench, unknown + wrong_value);
    end else begin
      $display("%s: %0d passed, 0 failed", bench, watches);
    end
  endfunction

endpackage
