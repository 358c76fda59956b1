// ============================================================================
// fct_tap_tasks.svh
// TAP driver tasks of the testbenches
// ============================================================================

// Included in a bench module that declares tck, tms, tdi and tdo. TMS and
// TDI change on the falling edge of tck, and TDO is sampled on the rising one.

// Points of a data register scan, for benches that act on them
event tap_capture;
event tap_mark;
event tap_last;

task automatic tap_step(input bit mode, input bit data, output logic out);
  @(negedge tck);
  tms = mode;
  tdi = data;
  @(posedge tck);
  out = tdo;
endtask

task automatic tap_idle(input int count);
  logic out;
  repeat (count) tap_step(1'b0, 1'b0, out);
endtask

// Test-Logic-Reset by TMS, then Run-Test/Idle
task automatic tap_reset();
  logic out;
  repeat (6) tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask

// From Run-Test/Idle through Update-IR back to Run-Test/Idle
task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
  logic out;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int i = 0; i < 4; i++) begin
    tap_step(i == 3, code[i], out);
    captured[i] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask

// From Run-Test/Idle through Update-DR back to Run-Test/Idle, LSB first.
// tap_capture follows the Capture-DR edge, tap_mark comes before bit
// mark_bit is shifted and tap_last before the last bit.
task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                      input int mark_bit = -1);
  logic out;
  data_out = '0;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  -> tap_capture;
  for (int i = 0; i < length; i++) begin
    if (i == mark_bit) begin
      -> tap_mark;
    end
    if (i == length - 1) begin
      -> tap_last;
    end
    tap_step(i == length - 1, data_in[i], out);
    data_out[i] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask
