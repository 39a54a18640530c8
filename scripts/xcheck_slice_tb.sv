`timescale 1ns/1ps

module xcheck_slice_tb;

  localparam real CLK_PERIOD = 0.96;
  localparam real RING_PERIOD = 4.0;
  localparam int RESET_CYCLES = 64;
  localparam int REACH_CYCLES = 3;
  localparam int RING_RESET_CYCLES = 16;
  localparam int RING_REACH_CYCLES = 3;
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] red_tdata = '0;
  logic [15:0] red_tkeep = '0;
  logic [23:0] red_tuser = '0;
  logic red_tlast = 1'b0;
  logic red_tvalid = 1'b0;
  logic red_tready;
  logic [127:0] blu_tdata = '0;
  logic [15:0] blu_tkeep = '0;
  logic [23:0] blu_tuser = '0;
  logic blu_tlast = 1'b0;
  logic blu_tvalid = 1'b0;
  logic blu_tready;
  logic [127:0] egr_tdata;
  logic [15:0] egr_tkeep;
  logic [10:0] egr_tuser;
  logic [2:0] egr_tdest;
  logic egr_tlast;
  logic egr_tvalid;
  logic egr_tready = 1'b0;
  logic [7:0] egr_port_busy = '0;
  logic [31:0] time_now = '0;
  logic [2:0] slice_id = 3'd5;
  logic [31:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic scan_en = 1'b0;
  logic [hmr_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic scan_ring_in = 1'b0;
  logic [hmr_pkg::SCAN_CHAINS-1:0] scan_out;
  logic scan_ring_out;

  hmr_slice dut (.*);

  bit random_inputs;
  int core_cycle = 0;
  int ring_cycle = 0;
  int unknown = 0;
  int unknown_count [string];
  int first_unknown [string];

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  task automatic report_unknown(string name, string value, int cycle);
    unknown++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = cycle;
      $display("XCHECK %s is %s in cycle %0d", name, value, cycle);
    end
    unknown_count[name]++;
  endtask

  // core domain inputs and outputs
  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > RESET_CYCLES)
      rst_n <= 1'b1;
    time_now <= time_now + 1'b1;
    if (random_inputs) begin
      red_tdata <= {$urandom, $urandom, $urandom, $urandom};
      red_tkeep <= $urandom;
      red_tuser <= $urandom;
      red_tlast <= $urandom;
      red_tvalid <= $urandom;
      blu_tdata <= {$urandom, $urandom, $urandom, $urandom};
      blu_tkeep <= $urandom;
      blu_tuser <= $urandom;
      blu_tlast <= $urandom;
      blu_tvalid <= $urandom;
      egr_tready <= $urandom;
      egr_port_busy <= $urandom;
    end
    if (core_cycle > REACH_CYCLES) begin
      if ($isunknown(red_tready))
        report_unknown("red_tready", $sformatf("%b", red_tready), core_cycle);
      if ($isunknown(blu_tready))
        report_unknown("blu_tready", $sformatf("%b", blu_tready), core_cycle);
      if ($isunknown(egr_tvalid))
        report_unknown("egr_tvalid", $sformatf("%b", egr_tvalid), core_cycle);
      if ($isunknown(egr_tlast))
        report_unknown("egr_tlast", $sformatf("%b", egr_tlast), core_cycle);
      if ($isunknown(egr_tdest))
        report_unknown("egr_tdest", $sformatf("%b", egr_tdest), core_cycle);
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out), core_cycle);
    end
  end

  // ring domain inputs and outputs
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle > RING_RESET_CYCLES)
      ring_rst_n <= 1'b1;
    if (random_inputs) begin
      ring_in_data <= $urandom;
      ring_in_valid <= $urandom;
      ring_in_first <= $urandom;
    end
    if (ring_cycle > RING_REACH_CYCLES) begin
      if ($isunknown(ring_out_valid))
        report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid), ring_cycle);
      if ($isunknown(ring_out_first))
        report_unknown("ring_out_first", $sformatf("%b", ring_out_first), ring_cycle);
      if ($isunknown(scan_ring_out))
        report_unknown("scan_ring_out", $sformatf("%b", scan_ring_out), ring_cycle);
    end
  end

  initial begin
    random_inputs = $test$plusargs("random");
    wait (core_cycle == RESET_CYCLES + RUN_CYCLES);
    if (unknown == 0)
      $display("XCHECK PASS hmr_slice, %s inputs, %0d core and %0d ring cycles", random_inputs ? "random" : "idle",
               core_cycle, ring_cycle);
    else begin
      foreach (unknown_count[name])
        $display("XCHECK %s unknown in %0d cycles from cycle %0d", name, unknown_count[name], first_unknown[name]);
      $error("XCHECK FAIL hmr_slice, %s inputs, %0d unknown samples", random_inputs ? "random" : "idle", unknown);
    end
    $finish;
  end

endmodule
