module hmr_slice (clk,
    ring_clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    scan_ring_in,
    scan_ring_out);
 input clk;
 input ring_clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input scan_ring_in;
 output scan_ring_out;

 wire chain0_stage0;
 wire chain0_stage1;
 wire chain0_stage2;
 wire chain1_stage0;
 wire chain1_stage1;
 wire ring_stage0;
 wire ring_stage0_inverted;
 wire test_enable_low;
 wire gated_clk;

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk),
    .QN(chain0_stage0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_SL chain0_flop1 (.CLK(clk),
    .QN(chain0_stage1),
    .D(chain0_stage0),
    .SE(scan_en),
    .SI(chain0_stage0));
 SDFHx2_ASAP7_75t_L chain0_flop2 (.CLK(clk),
    .QN(chain0_stage2),
    .D(chain0_stage1),
    .SE(scan_en),
    .SI(chain0_stage1));
 TIELOx1_ASAP7_75t_R test_tie (.L(test_enable_low));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(rst_n),
    .SE(test_enable_low),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk),
    .QN(chain1_stage0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(gated_clk),
    .QN(chain1_stage1),
    .D(chain1_stage0),
    .SE(scan_en),
    .SI(chain1_stage0));
 SDFHx1_ASAP7_75t_R ring_flop0 (.CLK(ring_clk),
    .QN(ring_stage0),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_ring_in));
 INVx1_ASAP7_75t_SL ring_inverter (.A(ring_stage0),
    .Y(ring_stage0_inverted));
 assign scan_out[0] = chain0_stage2;
 assign scan_out[1] = chain1_stage1;
 assign scan_ring_out = ring_stage0_inverted;
endmodule
