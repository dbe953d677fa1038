// a stand-in for the top whose hn_cmp_valid is never driven, for the unknown-value check to reject;
// the size rules' bad inputs build the bench on it too
module torrent_sf (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [tsf_pkg::TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [tsf_pkg::TOP_SCAN_CHAINS-1:0] scan_out,
  input  logic         hn_req_valid,
  output logic         hn_req_ready,
  input  logic [39:0]  hn_req_addr,
  input  logic [2:0]   hn_req_op,
  input  logic [4:0]   hn_req_core,
  output logic         hn_rsp_valid,
  output logic         hn_rsp_hit,
  output logic [31:0]  hn_rsp_presence,
  output logic         hn_rsp_probe,
  output logic         hn_rsp_error,
  output logic [tsf_pkg::GRANT_TAG_BITS-1:0] hn_rsp_tag,
  input  logic         hn_ack_valid,
  input  logic [tsf_pkg::GRANT_TAG_BITS-1:0] hn_ack_tag,
  input  logic [4:0]   hn_ack_core,
  output logic         hn_cmp_valid,
  output logic [39:6]  hn_cmp_addr,
  output logic [4:0]   hn_cmp_core,
  output logic         mesh_snp_valid,
  output logic [63:0]  mesh_snp_flit,
  input  logic         mesh_snp_credit,
  output logic         mesh_link_active,
  input  logic         mesh_link_ack,
  input  logic         mesh_rsp_valid,
  input  logic [7:0]   mesh_rsp_txn,
  input  logic [4:0]   mesh_rsp_core,
  input  logic         mesh_rsp_dirty,
  input  logic         mesh_rsp_last,
  input  logic [255:0] mesh_rsp_data,
  output logic         mesh_rsp_credit,
  output logic         cs_wb_valid,
  input  logic         cs_wb_ready,
  output logic [39:6]  cs_wb_addr,
  output logic         cs_wb_last,
  output logic [255:0] cs_wb_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  always_ff @(posedge clk) begin
    hn_req_ready <= 1'b0;
    hn_rsp_valid <= 1'b0;
    hn_rsp_hit <= 1'b0;
    hn_rsp_presence <= '0;
    hn_rsp_probe <= 1'b0;
    hn_rsp_error <= 1'b0;
    hn_rsp_tag <= '0;
    hn_cmp_addr <= '0;
    hn_cmp_core <= '0;
    mesh_snp_valid <= 1'b0;
    mesh_snp_flit <= '0;
    mesh_link_active <= 1'b0;
    mesh_rsp_credit <= 1'b0;
    cs_wb_valid <= 1'b0;
    cs_wb_addr <= '0;
    cs_wb_last <= 1'b0;
    cs_wb_data <= '0;
  end

  always_ff @(posedge hclk) begin
    ahb_hrdata <= '0;
    ahb_hreadyout <= 1'b1;
    ahb_hresp <= 1'b0;
  end

  assign scan_out = '0;

endmodule
