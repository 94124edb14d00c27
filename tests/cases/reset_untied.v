module md_lane (clk,
    hclk,
    rst_n,
    hresetn,
    ms_src_valid,
    ms_src_data,
    ms_pred_valid,
    ms_pred_data,
    ms_pred_header,
    ec_ready,
    fs_ready,
    ahb_hsel,
    ahb_haddr,
    ahb_htrans,
    ahb_hwrite,
    ahb_hsize,
    ahb_hwdata,
    ahb_hready,
    scan_en,
    test_mode,
    scan_in,
    ms_src_ready,
    ms_pred_ready,
    ec_valid,
    ec_data,
    ec_last,
    fs_valid,
    fs_data,
    fs_last,
    ahb_hreadyout,
    ahb_hrdata,
    ahb_hresp,
    irq,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input ms_src_valid;
 input [63:0] ms_src_data;
 input ms_pred_valid;
 input [63:0] ms_pred_data;
 input ms_pred_header;
 input ec_ready;
 input fs_ready;
 input ahb_hsel;
 input [11:0] ahb_haddr;
 input [1:0] ahb_htrans;
 input ahb_hwrite;
 input [2:0] ahb_hsize;
 input [31:0] ahb_hwdata;
 input ahb_hready;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output ms_src_ready;
 output ms_pred_ready;
 output ec_valid;
 output [127:0] ec_data;
 output ec_last;
 output fs_valid;
 output [63:0] fs_data;
 output fs_last;
 output ahb_hreadyout;
 output [31:0] ahb_hrdata;
 output ahb_hresp;
 output irq;
 output [15:0] scan_out;

 wire sync1_n;
 wire sync1;
 wire port_reset;
 wire fabric_reset;
 wire tie_low;
 wire ms_src_ready_hold;
 wire ms_src_ready_next;
 wire ms_pred_ready_hold;
 wire ms_pred_ready_next;
 wire ec_valid_hold;
 wire ec_valid_next;
 wire ec_last_hold;
 wire ec_last_next;
 wire fs_valid_hold;
 wire fs_valid_next;
 wire fs_last_hold;
 wire fs_last_next;
 wire ahb_hresp_hold;
 wire ahb_hresp_next;
 wire irq_hold;
 wire irq_next;
 wire ahb_hreadyout_hold;
 wire ahb_hreadyout_next;

 TIELOx1_ASAP7_75t_L tie_cell (.L(tie_low));
 SDFHx1_ASAP7_75t_L \u_reset_sync.u_sync.stage1$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(tie_low),
    .QN(sync1_n));
 INVx1_ASAP7_75t_L sync_inverter (.A(sync1_n),
    .Y(sync1));
 SDFHx1_ASAP7_75t_L \u_reset_sync.u_sync.stage2$_DFF_P_  (.CLK(clk),
    .D(sync1),
    .SE(scan_en),
    .SI(tie_low),
    .QN(port_reset));
 INVx1_ASAP7_75t_L fabric_inverter (.A(hresetn),
    .Y(fabric_reset));
 INVx1_ASAP7_75t_L ms_src_ready_inverter (.A(ms_src_ready),
    .Y(ms_src_ready_hold));
 OR2x2_ASAP7_75t_L ms_src_ready_reset (.A(port_reset),
    .B(ms_src_ready_hold),
    .Y(ms_src_ready_next));
 SDFHx1_ASAP7_75t_L \ms_src_ready_q$_SDFF_PP0_  (.CLK(clk),
    .D(ms_src_ready_next),
    .SE(scan_en),
    .SI(tie_low),
    .QN(ms_src_ready));
 INVx1_ASAP7_75t_L ms_pred_ready_inverter (.A(ms_pred_ready),
    .Y(ms_pred_ready_hold));
 OR2x2_ASAP7_75t_L ms_pred_ready_reset (.A(port_reset),
    .B(ms_pred_ready_hold),
    .Y(ms_pred_ready_next));
 SDFHx1_ASAP7_75t_L \ms_pred_ready_q$_SDFF_PP0_  (.CLK(clk),
    .D(ms_pred_ready_next),
    .SE(scan_en),
    .SI(tie_low),
    .QN(ms_pred_ready));
 // reset input of the ec_valid flop tied off
 INVx1_ASAP7_75t_L ec_valid_inverter (.A(ec_valid),
    .Y(ec_valid_hold));
 OR2x2_ASAP7_75t_L ec_valid_reset (.A(tie_low),
    .B(ec_valid_hold),
    .Y(ec_valid_next));
 SDFHx1_ASAP7_75t_L \ec_valid_q$_SDFF_PP0_  (.CLK(clk),
    .D(ec_valid_next),
    .SE(scan_en),
    .SI(tie_low),
    .QN(ec_valid));
 INVx1_ASAP7_75t_L ec_last_inverter (.A(ec_last),
    .Y(ec_last_hold));
 OR2x2_ASAP7_75t_L ec_last_reset (.A(port_reset),
    .B(ec_last_hold),
    .Y(ec_last_next));
 SDFHx1_ASAP7_75t_L \ec_last_q$_SDFF_PP0_  (.CLK(clk),
    .D(ec_last_next),
    .SE(scan_en),
    .SI(tie_low),
    .QN(ec_last));
 INVx1_ASAP7_75t_L fs_valid_inverter (.A(fs_valid),
    .Y(fs_valid_hold));
 OR2x2_ASAP7_75t_L fs_valid_reset (.A(port_reset),
    .B(fs_valid_hold),
    .Y(fs_valid_next));
 SDFHx1_ASAP7_75t_L \fs_valid_q$_SDFF_PP0_  (.CLK(clk),
    .D(fs_valid_next),
    .SE(scan_en),
    .SI(tie_low),
    .QN(fs_valid));
 INVx1_ASAP7_75t_L fs_last_inverter (.A(fs_last),
    .Y(fs_last_hold));
 OR2x2_ASAP7_75t_L fs_last_reset (.A(port_reset),
    .B(fs_last_hold),
    .Y(fs_last_next));
 SDFHx1_ASAP7_75t_L \fs_last_q$_SDFF_PP0_  (.CLK(clk),
    .D(fs_last_next),
    .SE(scan_en),
    .SI(tie_low),
    .QN(fs_last));
 INVx1_ASAP7_75t_L ahb_hresp_inverter (.A(ahb_hresp),
    .Y(ahb_hresp_hold));
 OR2x2_ASAP7_75t_L ahb_hresp_reset (.A(fabric_reset),
    .B(ahb_hresp_hold),
    .Y(ahb_hresp_next));
 SDFHx1_ASAP7_75t_L \ahb_hresp_q$_SDFF_PN0_  (.CLK(hclk),
    .D(ahb_hresp_next),
    .SE(scan_en),
    .SI(tie_low),
    .QN(ahb_hresp));
 INVx1_ASAP7_75t_L irq_inverter (.A(irq),
    .Y(irq_hold));
 OR2x2_ASAP7_75t_L irq_reset (.A(fabric_reset),
    .B(irq_hold),
    .Y(irq_next));
 SDFHx1_ASAP7_75t_L \irq_q$_SDFF_PN0_  (.CLK(hclk),
    .D(irq_next),
    .SE(scan_en),
    .SI(tie_low),
    .QN(irq));
 INVx1_ASAP7_75t_L ahb_hreadyout_inverter (.A(ahb_hreadyout),
    .Y(ahb_hreadyout_hold));
 AND2x2_ASAP7_75t_L ahb_hreadyout_reset (.A(hresetn),
    .B(ahb_hreadyout_hold),
    .Y(ahb_hreadyout_next));
 SDFHx1_ASAP7_75t_L \ahb_hreadyout_q$_SDFF_PN1_  (.CLK(hclk),
    .D(ahb_hreadyout_next),
    .SE(scan_en),
    .SI(tie_low),
    .QN(ahb_hreadyout));

 assign ec_data = 128'd0;
 assign fs_data = 64'd0;
 assign ahb_hrdata = 32'd0;
 assign scan_out = 16'd0;
endmodule
