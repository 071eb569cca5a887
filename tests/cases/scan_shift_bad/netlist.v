module hubli_tsd (apb_penable,
    apb_pready,
    apb_psel,
    apb_pslverr,
    apb_pwrite,
    clk,
    dec_ready,
    dec_valid,
    pclk,
    presetn,
    res_header,
    res_ready,
    res_valid,
    rst_n,
    scan_en,
    test_mode,
    apb_paddr,
    apb_pprot,
    apb_prdata,
    apb_pstrb,
    apb_pwdata,
    dec_data,
    res_data,
    scan_in,
    scan_out);
 input apb_penable;
 output apb_pready;
 input apb_psel;
 output apb_pslverr;
 input apb_pwrite;
 input clk;
 input dec_ready;
 output dec_valid;
 input pclk;
 input presetn;
 input res_header;
 output res_ready;
 input res_valid;
 input rst_n;
 input scan_en;
 input test_mode;
 input [11:0] apb_paddr;
 input [2:0] apb_pprot;
 output [31:0] apb_prdata;
 input [3:0] apb_pstrb;
 input [31:0] apb_pwdata;
 output [63:0] dec_data;
 input [127:0] res_data;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low;
 wire \c0_q0 ;
 wire \c0_q1 ;
 wire \c0_q2 ;
 wire \c1_q0 ;
 wire \c1_q1 ;
 wire \c1_q2 ;
 wire \c1_q3 ;
 wire \c2_q0 ;
 wire \c2_q1 ;
 wire \c2_q2 ;
 wire \c2_q3 ;
 wire \c2_q4 ;
 wire \c3_q0 ;
 wire \c3_q1 ;
 wire \c3_q2 ;
 wire \c4_q0 ;
 wire \c4_q1 ;
 wire \c4_q2 ;
 wire \c4_q3 ;
 wire \c5_q0 ;
 wire \c5_q1 ;
 wire \c5_q2 ;
 wire \c5_q3 ;
 wire \c5_q4 ;
 wire \c6_q0 ;
 wire \c6_q1 ;
 wire \c6_q2 ;
 wire \c7_q0 ;
 wire \c7_q1 ;
 wire \c7_q2 ;
 wire \c7_q3 ;
 wire \c8_q0 ;
 wire \c8_q1 ;
 wire \c8_q2 ;
 wire \c8_q3 ;
 wire \c8_q4 ;
 wire \c9_q0 ;
 wire \c9_q1 ;
 wire \c9_q2 ;
 wire \c10_q0 ;
 wire \c10_q1 ;
 wire \c10_q2 ;
 wire \c10_q3 ;
 wire \c11_q0 ;
 wire \c11_q1 ;
 wire \c11_q2 ;
 wire \c11_q3 ;
 wire \c11_q4 ;
 wire \c12_q0 ;
 wire \c12_q1 ;
 wire \c12_q2 ;
 wire \c13_q0 ;
 wire \c13_q1 ;
 wire \c13_q2 ;
 wire \c13_q3 ;
 wire \c14_q0 ;
 wire \c14_q1 ;
 wire \c14_q2 ;
 wire \c14_q3 ;
 wire \c14_q4 ;
 wire \c15_q0 ;
 wire \c15_q1 ;
 wire \c15_q2 ;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 SDFHx1_ASAP7_75t_R \u_unit.chain0_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c0_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_unit.chain0_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c0_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c0_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain0_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c0_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c0_q1 ));
 assign scan_out[0] = \c0_q2 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain1_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c1_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_unit.chain1_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c1_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c1_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain1_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c1_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c1_q1 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain1_q[3]$_DFF_P_  (.CLK(clk),
    .QN(\c1_q3 ),
    .D(low),
    .SE(scan_en),
    .SI(\c1_q2 ));
 assign scan_out[1] = \c1_q3 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain2_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c2_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_unit.chain2_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c2_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c2_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain2_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c2_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c2_q1 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain2_q[3]$_DFF_P_  (.CLK(clk),
    .QN(\c2_q3 ),
    .D(low),
    .SE(scan_en),
    .SI(\c2_q2 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain2_q[4]$_DFF_P_  (.CLK(clk),
    .QN(\c2_q4 ),
    .D(low),
    .SE(scan_en),
    .SI(\c2_q3 ));
 assign scan_out[2] = \c2_q4 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain3_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c3_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_unit.chain3_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c3_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c3_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain3_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c3_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c3_q1 ));
 assign scan_out[3] = \c3_q2 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain4_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c4_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_unit.chain4_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c4_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c4_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain4_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c4_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c4_q1 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain4_q[3]$_DFF_P_  (.CLK(clk),
    .QN(\c4_q3 ),
    .D(low),
    .SE(scan_en),
    .SI(\c4_q2 ));
 assign scan_out[4] = \c4_q3 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain5_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c5_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_unit.chain5_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c5_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c5_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain5_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c5_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c5_q1 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain5_q[3]$_DFF_P_  (.CLK(clk),
    .QN(\c5_q3 ),
    .D(low),
    .SE(scan_en),
    .SI(\c5_q2 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain5_q[4]$_DFF_P_  (.CLK(clk),
    .QN(\c5_q4 ),
    .D(low),
    .SE(scan_en),
    .SI(\c5_q3 ));
 assign scan_out[5] = \c5_q4 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain6_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c6_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_unit.chain6_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c6_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(low));
 SDFHx1_ASAP7_75t_R \u_unit.chain6_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c6_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c6_q1 ));
 assign scan_out[6] = \c6_q2 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain7_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c7_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_unit.chain7_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c7_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c7_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain7_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c7_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c7_q1 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain7_q[3]$_DFF_P_  (.CLK(clk),
    .QN(\c7_q3 ),
    .D(low),
    .SE(scan_en),
    .SI(\c7_q2 ));
 assign scan_out[7] = \c7_q3 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain8_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c8_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R \u_unit.chain8_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c8_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c8_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain8_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c8_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c8_q1 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain8_q[3]$_DFF_P_  (.CLK(clk),
    .QN(\c8_q3 ),
    .D(low),
    .SE(scan_en),
    .SI(\c8_q2 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain8_q[4]$_DFF_P_  (.CLK(clk),
    .QN(\c8_q4 ),
    .D(low),
    .SE(scan_en),
    .SI(\c8_q3 ));
 assign scan_out[8] = \c8_q4 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain9_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c9_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R \u_unit.chain9_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c9_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c9_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain9_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c9_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c9_q1 ));
 assign scan_out[9] = \c9_q2 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain10_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c10_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R \u_unit.chain10_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c10_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c10_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain10_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c10_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c10_q1 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain10_q[3]$_DFF_P_  (.CLK(clk),
    .QN(\c10_q3 ),
    .D(low),
    .SE(scan_en),
    .SI(\c10_q2 ));
 assign scan_out[10] = \c10_q3 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain11_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c11_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R \u_unit.chain11_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c11_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c11_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain11_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c11_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c11_q1 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain11_q[3]$_DFF_P_  (.CLK(clk),
    .QN(\c11_q3 ),
    .D(low),
    .SE(scan_en),
    .SI(\c11_q2 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain11_q[4]$_DFF_P_  (.CLK(clk),
    .QN(\c11_q4 ),
    .D(low),
    .SE(scan_en),
    .SI(\c11_q3 ));
 assign scan_out[11] = \c11_q4 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain12_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c12_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R \u_unit.chain12_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c12_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c12_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain12_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c12_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c12_q1 ));
 assign scan_out[12] = \c12_q2 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain13_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c13_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R \u_unit.chain13_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c13_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c13_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain13_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c13_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c13_q1 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain13_q[3]$_DFF_P_  (.CLK(clk),
    .QN(\c13_q3 ),
    .D(low),
    .SE(scan_en),
    .SI(\c13_q2 ));
 assign scan_out[13] = \c13_q3 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain14_q[0]$_DFF_P_  (.CLK(clk),
    .QN(\c14_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R \u_unit.chain14_q[1]$_DFF_P_  (.CLK(clk),
    .QN(\c14_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c14_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain14_q[2]$_DFF_P_  (.CLK(clk),
    .QN(\c14_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c14_q1 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain14_q[3]$_DFF_P_  (.CLK(clk),
    .QN(\c14_q3 ),
    .D(low),
    .SE(scan_en),
    .SI(\c14_q2 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain14_q[4]$_DFF_P_  (.CLK(clk),
    .QN(\c14_q4 ),
    .D(low),
    .SE(scan_en),
    .SI(\c14_q3 ));
 assign scan_out[14] = \c14_q4 ;
 SDFHx1_ASAP7_75t_R \u_unit.chain15_q[0]$_DFF_P_  (.CLK(pclk),
    .QN(\c15_q0 ),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R \u_unit.chain15_q[1]$_DFF_P_  (.CLK(pclk),
    .QN(\c15_q1 ),
    .D(low),
    .SE(scan_en),
    .SI(\c15_q0 ));
 SDFHx1_ASAP7_75t_R \u_unit.chain15_q[2]$_DFF_P_  (.CLK(pclk),
    .QN(\c15_q2 ),
    .D(low),
    .SE(scan_en),
    .SI(\c15_q1 ));
 assign scan_out[15] = \c15_q2 ;
 assign apb_pready = low;
 assign apb_pslverr = low;
 assign dec_valid = low;
 assign res_ready = low;
 assign apb_prdata = {32{low}};
 assign dec_data = {64{low}};
endmodule
