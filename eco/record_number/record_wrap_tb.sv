// Record numbers across the wrap from 65,535 to 0: the bench with a value
// deposited on the engine's record number after each release of rst_n
`timescale 1ns/1ps

module record_wrap_tb;

  sunfish_trk_tb bench ();

  int deposit;
  int deposits;
  int records;
  int wraps;
  int late_deposits;
  bit seen;
  logic [15:0] last;
  logic [15:0] value;

`ifdef RECORD_WRAP_NETLIST
  // force_flops and release_flops, written from the netlist's flop names
  `include "record_number_flops.svh"
`endif

  // Each bit's flop takes its D input at one edge, with scan_en held low, so
  // that the netlist's own logic carries the value on; the RTL takes it directly
  task automatic deposit_number();
`ifdef RECORD_WRAP_NETLIST
    force_flops();
    @(posedge bench.clk);
    #1;
    release_flops();
`else
    force bench.dut.u_engine.record_number = value;
    @(posedge bench.clk);
    #1;
    release bench.dut.u_engine.record_number;
`endif
  endtask

  initial begin
    if (!$value$plusargs("record_deposit=%d", deposit))
      $fatal(1, "record wrap: no +record_deposit");
    value = 16'(deposit);
    forever begin
      wait (bench.rst_n === 1'b0);
      wait (bench.rst_n === 1'b1);

      // after the synchronizer, long before the first start can close a record
      repeat (12) @(posedge bench.clk);
      @(negedge bench.clk);
      if (bench.model != null && bench.model.closures.size() != 0)
        late_deposits++;
      deposit_number();
      deposits++;
    end
  end

  // numbers on the port
  always @(posedge bench.clk) begin
    if (bench.rst_n !== 1'b1) begin
      seen = 0;
    end else if (bench.meas_valid === 1'b1 && bench.meas_ready === 1'b1 && bench.meas_last === 1'b1) begin
      records++;
      if (seen && last == 16'hFFFF && bench.meas_data[15:0] == 16'h0000)
        wraps++;
      last = bench.meas_data[15:0];
      seen = 1;
    end
  end

  final begin
    $display("record wrap: %0d deposits of %0d, %0d records, %0d across the wrap", deposits, deposit, records, wraps);
    if (trk_bench_pkg::failures != 0)
      $error("record wrap: the bench failed");
    else if (late_deposits != 0)
      $error("record wrap: a record was due before the deposit");
    else if (deposits == 0 || wraps == 0)
      $error("record wrap: the numbers never wrapped");
  end

endmodule
