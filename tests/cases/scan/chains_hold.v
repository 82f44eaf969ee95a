// =============================================================================
// chains_hold.v : last flop of chain 1 with its scan enable low
// =============================================================================

module scan_case (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gclk;
 wire enable;
 wire chain0_in;
 wire q0;
 wire q1;
 wire q1_bar;
 wire low;
 wire q2;
 wire q3;
 wire q4;
 wire lockup0;
 wire lockup1;

 // chain 0: three flops and an inverter
 BUFx2_ASAP7_75t_R in0 (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .QN(q0),
    .D(data_in),
    .SE(scan_en),
    .SI(chain0_in));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk),
    .QN(q1),
    .D(q0),
    .SE(scan_en),
    .SI(q0));
 INVx1_ASAP7_75t_R inv1 (.A(q1),
    .Y(q1_bar));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk),
    .QN(q2),
    .D(q1),
    .SE(scan_en),
    .SI(q1_bar));
 DLLx1_ASAP7_75t_R lockup_0 (.CLK(clk),
    .D(q2),
    .Q(lockup0));
 BUFx2_ASAP7_75t_R out0 (.A(lockup0),
    .Y(scan_out[0]));

 // chain 1: two flops behind a clock gate held shut in function
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gclk));
 TIELOx1_ASAP7_75t_R tie (.L(enable));
 TIELOx1_ASAP7_75t_R tie_hold (.L(low));
 SDFHx1_ASAP7_75t_R f3 (.CLK(gclk),
    .QN(q3),
    .D(q2),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R f4 (.CLK(gclk),
    .QN(q4),
    .D(data_in),
    .SE(low),
    .SI(q3));
 DLLx1_ASAP7_75t_R lockup_1 (.CLK(gclk),
    .D(q4),
    .Q(lockup1));
 BUFx2_ASAP7_75t_R out1 (.A(lockup1),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R out2 (.A(q4),
    .Y(data_out));
endmodule
