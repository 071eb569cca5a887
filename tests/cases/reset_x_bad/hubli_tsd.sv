module hubli_tsd (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic res_valid,
  output logic res_ready,
  input  logic res_header,
  input  logic [127:0] res_data,

  output logic dec_valid,
  input  logic dec_ready,
  output logic [63:0] dec_data,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_rst_n;
  logic core_port_rst_n;
  logic apb_rst_n;
  logic apb_port_rst_n;

  tsd_reset_sync u_core_rst (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_port_n(core_port_rst_n),
    .rst_n(core_rst_n)
  );

  tsd_reset_sync u_apb_rst (
    .clk(pclk),
    .arst_n(presetn),
    .test_mode(test_mode),
    .rst_port_n(apb_port_rst_n),
    .rst_n(apb_rst_n)
  );

  // one-beat buffer whose valid flop has lost its reset
  always_ff @(posedge clk) begin
    if (res_valid && res_ready) begin
      dec_valid <= 1'b1;
      dec_data <= res_data[63:0];
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_port_rst_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= !dec_valid;
    end
  end

  // every access reads the ID and completes without wait states
  always_ff @(posedge pclk) begin
    if (!apb_port_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= apb_psel && !apb_pready;
    end
  end

  assign apb_pslverr = 1'b0;
  assign apb_prdata = 32'h7453_0001;
  assign scan_out = '0;

endmodule
