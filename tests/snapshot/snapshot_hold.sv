`timescale 1ns/1ps

module snapshot_hold (
    input logic        lclk_root,
    input logic        pclk_root,
    input logic        pclk_status,
    input logic        pclk_reset_n,
    input logic        lclk_reset_n,
    input logic        test_mode,
    input logic        scan_en,
    input logic [88:0] snapshot,
    input longint      cycle
);

  realtime pclk_rise = 0.0;
  realtime pclk_period = 0.0;
  realtime snapshot_change = 0.0;
  realtime closest = 0.0;
  logic [88:0] snapshot_seen;
  realtime quiet_since = 0.0;
  bit quiet = 1'b0;
  bit failed = 1'b0;
  int loads = 0;
  int skipped = 0;

  realtime load_time;
  realtime hold_start;
  longint load_cycle;

  always @(posedge pclk_root) begin
    pclk_period = $realtime - pclk_rise;
    pclk_rise = $realtime;
  end

  // Compare rather than only note the time, because Verilator takes the
  // sensitivity of a block without edges from the signals that it reads.
  always @(snapshot) begin
    if (snapshot !== snapshot_seen) begin
      snapshot_change = $realtime;
      snapshot_seen = snapshot;
    end
  end

  // scan, test mode and the lclk reset change snapshot regardless of the handshake
  always @(test_mode, scan_en, lclk_reset_n) begin
    if (test_mode === 1'b0 && scan_en === 1'b0 && lclk_reset_n === 1'b1) begin
      if (!quiet) begin
        quiet_since = $realtime;
      end
      quiet = 1'b1;
    end else begin
      quiet = 1'b0;
    end
  end

  // Loads are taken from the gated clock rather than status_load, so that a
  // gate which stays open shows up as extra loads. The check is made at the
  // lclk fall after the second rising edge, once that edge has updated snapshot.
  always @(posedge pclk_status) begin
    if (pclk_reset_n === 1'b1) begin
      load_time = $realtime;
      load_cycle = cycle;
      hold_start = load_time - 2.0 * pclk_period;
      repeat (2) @(posedge lclk_root);
      @(negedge lclk_root);

      if (!quiet || quiet_since > hold_start) begin
        skipped++;
      end else if (snapshot_change > hold_start) begin
        failed = 1'b1;
        $display("FAIL cycle %0d: snapshot changed %0.2f ns %s the status_copy load at %0.2f ns, which needs it held from %0.2f ns before to two lclk cycles after",
                 load_cycle, snapshot_change < load_time ? load_time - snapshot_change : snapshot_change - load_time,
                 snapshot_change < load_time ? "before" : "after", load_time, load_time - hold_start);
        $fatal(1, "snapshot not held around a status_copy load");
      end else begin
        if (loads == 0 || load_time - snapshot_change < closest) begin
          closest = load_time - snapshot_change;
        end
        loads++;
      end
    end
  end

  final begin
    if (loads == 0 && !failed) begin
      $display("FAIL no status_copy load checked, %0d skipped", skipped);
    end else if (!failed) begin
      $display("PASS %0d status_copy loads checked with snapshot held, closest change %0.2f ns before a load, %0d skipped in scan, test mode or lclk reset",
               loads, closest, skipped);
    end
  end

endmodule

bind cxl_arbmux_tb snapshot_hold u_snapshot_hold (
    .lclk_root    (dut.u_apb_regs.lclk_root),
    .pclk_root    (dut.u_apb_regs.pclk_root),
    .pclk_status  (dut.u_apb_regs.pclk_status),
    .pclk_reset_n (dut.u_apb_regs.pclk_reset_n),
    .lclk_reset_n (dut.u_apb_regs.lclk_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .snapshot     (dut.u_apb_regs.snapshot),
    .cycle        (cycle)
);
