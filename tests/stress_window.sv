// Stress window of the workload run, for the power analysis.
//
// Runs the chip's bench unchanged, as one instance under this top, and watches the link input that
// the bench drives. Each rising lin_clk edge shows the beat that the bench put on the pins one
// period earlier, LINK_DRIVE_DELAY after the edge before; that drive time is the beat's time here.
// With +test=workload it prints at the end of the run:
//   FIGURE stress_start_ns  the drive time of the first beat (the frame beat) of the second profile
//   FIGURE stress_end_ns    the drive time of the last beat sent
// The first profile is left out because the pipeline fills during it; from the second profile on the
// profiles follow back to back, so the span is the steady streaming state at either lane count.
// Fewer than three profiles, or a run that did not pass, give no window.
module tb_stress_window;
  tb_cru_chip u_bench ();

  int unsigned frames = 0;
  realtime start_time = 0;
  realtime end_time = 0;

  always @(posedge u_bench.lin_clk) begin
    if (u_bench.lin_valid === 1'b1) begin
      end_time = $realtime - 2.0 * u_bench.LIN_HALF_PERIOD + u_bench.LINK_DRIVE_DELAY;
      if (u_bench.lin_frame === 1'b1) begin
        frames++;
        if (frames == 2) start_time = end_time;
      end
    end
  end

  final begin
    $display("stress window: test %s, %0d profiles sent, bench %s", u_bench.test_name, frames,
             u_bench.failed ? "failed" : "ended");
    if (u_bench.test_name == "workload" && !u_bench.failed && frames >= 3) begin
      $display("FIGURE stress_start_ns %0.1f", start_time);
      $display("FIGURE stress_end_ns %0.1f", end_time);
    end
  end
endmodule
