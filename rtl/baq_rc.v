// BAQ decoder and range compressor
module baq_rc (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [31:0] in_data,
    input  wire        in_last,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [31:0] out_data,
    output wire [15:0] out_tag,
    output wire        out_last,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [13:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,
    output wire        irq,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

  // Core reset
  wire        core_rst_n;

  // Ingress buffer
  wire        ib_we;
  wire [8:0]  ib_waddr;
  wire [31:0] ib_wdata;
  wire        ib_re;
  wire [8:0]  ib_raddr;
  wire [31:0] ib_rdata;
  wire [31:0] ib_port0_data;
  wire [9:0]  ib_rd_ptr;

  // Packet hand-over
  wire        pkt_avail;
  wire        pkt_take;
  wire [9:0]  pkt_trim;
  wire [5:0]  pkt_ref_exp;
  wire        at_boundary;
  wire        ib_empty;
  wire        hdr_error;
  wire        len_error;

  // Line header and samples
  wire        fill_req;
  wire        fill_grant;
  wire [10:0] fill_limit;
  wire        line_start;
  wire [2:0]  hdr_rate;
  wire [3:0]  hdr_gain;
  wire [15:0] hdr_tag;
  wire [47:0] hdr_sigma;
  wire [9:0]  hdr_trim;
  wire [5:0]  hdr_ref_exp;
  wire        recon_ready;
  wire        smp_valid;
  wire [9:0]  smp_index;
  wire [4:0]  smp_i;
  wire [4:0]  smp_q;
  wire        unpack_busy;

  // Fill writes
  wire        fill_we_e;
  wire        fill_we_o;
  wire [8:0]  fill_row;
  wire [31:0] fill_wdata;
  wire        fill_done;
  wire [14:0] fill_peak;
  wire        recon_busy;

  // Rotation
  wire [1:0]  role_0;
  wire [1:0]  role_1;
  wire [1:0]  role_2;
  wire [1:0]  fwd_buf;
  wire [1:0]  inv_buf;
  wire [1:0]  out_buf;
  wire        seq_idle;

  // Forward engine
  wire        fwd_start;
  wire [14:0] fwd_first_peak;
  wire        fwd_done;
  wire [4:0]  fwd_exp_sum;
  wire [14:0] fwd_last_peak;
  wire        fwd_sat;
  wire        fwd_rd_en;
  wire [8:0]  fwd_rd_addr_e;
  wire [8:0]  fwd_rd_addr_o;
  wire [31:0] fwd_rd_data_e;
  wire [31:0] fwd_rd_data_o;
  wire        fwd_wr_en;
  wire [8:0]  fwd_wr_addr_e;
  wire [8:0]  fwd_wr_addr_o;
  wire [31:0] fwd_wr_data_e;
  wire [31:0] fwd_wr_data_o;
  wire        fwd_tw_en;
  wire [7:0]  fwd_tw_addr;
  wire        fwd_rep_en;
  wire [8:0]  fwd_rep_addr_e;
  wire [8:0]  fwd_rep_addr_o;
  wire [31:0] rep_data_e;
  wire [31:0] rep_data_o;

  // Inverse engine
  wire        inv_start;
  wire [14:0] inv_first_peak;
  wire        inv_done;
  wire [4:0]  inv_exp_sum;
  wire        inv_sat;
  wire        inv_rd_en;
  wire [8:0]  inv_rd_addr_e;
  wire [8:0]  inv_rd_addr_o;
  wire [31:0] inv_rd_data_e;
  wire [31:0] inv_rd_data_o;
  wire        inv_wr_en;
  wire [8:0]  inv_wr_addr_e;
  wire [8:0]  inv_wr_addr_o;
  wire [31:0] inv_wr_data_e;
  wire [31:0] inv_wr_data_o;
  wire        inv_tw_en;
  wire [7:0]  inv_tw_addr;
  wire [31:0] inv_tw_data;

  // Output stage
  wire        out_start;
  wire [15:0] desc_tag;
  wire [5:0]  desc_exp;
  wire [9:0]  desc_trim;
  wire [5:0]  desc_ref_exp;
  wire        out_rd_en_e;
  wire        out_rd_en_o;
  wire [8:0]  out_rd_row;
  wire [31:0] out_rd_data_e;
  wire [31:0] out_rd_data_o;
  wire        out_done;
  wire        line_sent;

  // Line buffer read data
  wire [31:0] lb0_e_rdata;
  wire [31:0] lb0_o_rdata;
  wire [31:0] lb1_e_rdata;
  wire [31:0] lb1_o_rdata;
  wire [31:0] lb2_e_rdata;
  wire [31:0] lb2_o_rdata;

  // Table port
  wire        accept_open;
  wire [9:0]  cfg_trim;
  wire [5:0]  cfg_ref_exp;
  wire        stopped;
  wire        table_port;
  wire        irq_pending;
  wire        tab_we;
  wire        tab_sel;
  wire [5:0]  tab_addr;
  wire [15:0] tab_wdata;
  wire [15:0] tab_rdata;
  wire        tp_rep_en_e;
  wire        tp_rep_en_o;
  wire        tp_tw_en;
  wire        tp_we;
  wire [8:0]  tp_addr;
  wire [31:0] tp_wdata;
  wire [31:0] rep_rdata_e;
  wire [31:0] rep_rdata_o;
  wire [31:0] tw_rdata;

  // Twiddle port 0
  wire        tw_p0_en;
  wire        tw_p0_we;
  wire [7:0]  tw_p0_addr;

  // Register bridge
  wire        req_valid;
  wire        req_write;
  wire [13:2] req_addr;
  wire [31:0] req_wdata;
  wire        resp_valid;
  wire        resp_error;
  wire [31:0] resp_rdata;
  wire        h_req;
  wire        h_write;
  wire [13:2] h_addr;
  wire [31:0] h_wdata;
  wire        h_done;
  wire        h_error;
  wire [31:0] h_rdata;
  wire        h_core_ready;
  wire        h_core_in_reset;

  // Leave the scan chains to the flow
  assign scan_out = 16'h0000;

  reset_sync u_core_reset (
      .clk       (clk_core),
      .test_mode (test_mode),
      .rst_n     (rst_n),
      .rst_n_out (core_rst_n)
  );

  ingress u_ingress (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .in_valid    (in_valid),
      .in_ready    (in_ready),
      .in_data     (in_data),
      .in_last     (in_last),
      .accept_open (accept_open),
      .cfg_trim    (cfg_trim),
      .cfg_ref_exp (cfg_ref_exp),
      .ib_we       (ib_we),
      .ib_waddr    (ib_waddr),
      .ib_wdata    (ib_wdata),
      .ib_rd_ptr   (ib_rd_ptr),
      .pkt_avail   (pkt_avail),
      .pkt_take    (pkt_take),
      .pkt_trim    (pkt_trim),
      .pkt_ref_exp (pkt_ref_exp),
      .at_boundary (at_boundary),
      .ib_empty    (ib_empty),
      .hdr_error   (hdr_error),
      .len_error   (len_error)
  );

  sram_512x32 u_ib (
      .clk       (clk_core),
      .test_mode (test_mode),
      .p0_en     (ib_we),
      .p0_we     (1'b1),
      .p0_addr   (ib_waddr),
      .p0_wdata  (ib_wdata),
      .p0_rdata  (ib_port0_data),
      .p1_en     (ib_re),
      .p1_addr   (ib_raddr),
      .p1_rdata  (ib_rdata)
  );

  unpacker u_unpacker (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .pkt_avail   (pkt_avail),
      .pkt_take    (pkt_take),
      .pkt_trim    (pkt_trim),
      .pkt_ref_exp (pkt_ref_exp),
      .ib_re       (ib_re),
      .ib_raddr    (ib_raddr),
      .ib_rdata    (ib_rdata),
      .ib_rd_ptr   (ib_rd_ptr),
      .fill_req    (fill_req),
      .fill_grant  (fill_grant),
      .fill_limit  (fill_limit),
      .line_start  (line_start),
      .hdr_rate    (hdr_rate),
      .hdr_gain    (hdr_gain),
      .hdr_tag     (hdr_tag),
      .hdr_sigma   (hdr_sigma),
      .hdr_trim    (hdr_trim),
      .hdr_ref_exp (hdr_ref_exp),
      .recon_ready (recon_ready),
      .smp_valid   (smp_valid),
      .smp_index   (smp_index),
      .smp_i       (smp_i),
      .smp_q       (smp_q),
      .busy        (unpack_busy)
  );

  recon u_recon (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .line_start  (line_start),
      .hdr_rate    (hdr_rate),
      .hdr_gain    (hdr_gain),
      .hdr_sigma   (hdr_sigma),
      .recon_ready (recon_ready),
      .smp_valid   (smp_valid),
      .smp_index   (smp_index),
      .smp_i       (smp_i),
      .smp_q       (smp_q),
      .fill_we_e   (fill_we_e),
      .fill_we_o   (fill_we_o),
      .fill_row    (fill_row),
      .fill_wdata  (fill_wdata),
      .fill_done   (fill_done),
      .fill_peak   (fill_peak),
      .busy        (recon_busy),
      .tab_we      (tab_we),
      .tab_sel     (tab_sel),
      .tab_addr    (tab_addr),
      .tab_wdata   (tab_wdata),
      .tab_rdata   (tab_rdata)
  );

  line_seq u_seq (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .fill_req       (fill_req),
      .fill_grant     (fill_grant),
      .line_start     (line_start),
      .hdr_tag        (hdr_tag),
      .hdr_trim       (hdr_trim),
      .hdr_ref_exp    (hdr_ref_exp),
      .fill_done      (fill_done),
      .fill_peak      (fill_peak),
      .role_0         (role_0),
      .role_1         (role_1),
      .role_2         (role_2),
      .fwd_buf        (fwd_buf),
      .inv_buf        (inv_buf),
      .out_buf        (out_buf),
      .fwd_start      (fwd_start),
      .fwd_first_peak (fwd_first_peak),
      .fwd_done       (fwd_done),
      .fwd_exp_sum    (fwd_exp_sum),
      .fwd_last_peak  (fwd_last_peak),
      .inv_start      (inv_start),
      .inv_first_peak (inv_first_peak),
      .inv_done       (inv_done),
      .inv_exp_sum    (inv_exp_sum),
      .out_start      (out_start),
      .out_tag        (desc_tag),
      .out_exp        (desc_exp),
      .out_trim       (desc_trim),
      .out_ref_exp    (desc_ref_exp),
      .out_done       (out_done),
      .idle           (seq_idle)
  );

  // Line buffer 0
  line_bank u_lb0_e (
      .clk        (clk_core),
      .test_mode  (test_mode),
      .role       (role_0),
      .fill_we    (fill_we_e),
      .fill_row   (fill_row),
      .fill_wdata (fill_wdata),
      .fwd_we     (fwd_wr_en),
      .fwd_waddr  (fwd_wr_addr_e),
      .fwd_wdata  (fwd_wr_data_e),
      .inv_we     (inv_wr_en),
      .inv_waddr  (inv_wr_addr_e),
      .inv_wdata  (inv_wr_data_e),
      .out_re     (out_rd_en_e),
      .out_raddr  (out_rd_row),
      .fwd_re     (fwd_rd_en),
      .fwd_raddr  (fwd_rd_addr_e),
      .inv_re     (inv_rd_en),
      .inv_raddr  (inv_rd_addr_e),
      .rdata      (lb0_e_rdata)
  );

  line_bank u_lb0_o (
      .clk        (clk_core),
      .test_mode  (test_mode),
      .role       (role_0),
      .fill_we    (fill_we_o),
      .fill_row   (fill_row),
      .fill_wdata (fill_wdata),
      .fwd_we     (fwd_wr_en),
      .fwd_waddr  (fwd_wr_addr_o),
      .fwd_wdata  (fwd_wr_data_o),
      .inv_we     (inv_wr_en),
      .inv_waddr  (inv_wr_addr_o),
      .inv_wdata  (inv_wr_data_o),
      .out_re     (out_rd_en_o),
      .out_raddr  (out_rd_row),
      .fwd_re     (fwd_rd_en),
      .fwd_raddr  (fwd_rd_addr_o),
      .inv_re     (inv_rd_en),
      .inv_raddr  (inv_rd_addr_o),
      .rdata      (lb0_o_rdata)
  );

  // Line buffer 1
  line_bank u_lb1_e (
      .clk        (clk_core),
      .test_mode  (test_mode),
      .role       (role_1),
      .fill_we    (fill_we_e),
      .fill_row   (fill_row),
      .fill_wdata (fill_wdata),
      .fwd_we     (fwd_wr_en),
      .fwd_waddr  (fwd_wr_addr_e),
      .fwd_wdata  (fwd_wr_data_e),
      .inv_we     (inv_wr_en),
      .inv_waddr  (inv_wr_addr_e),
      .inv_wdata  (inv_wr_data_e),
      .out_re     (out_rd_en_e),
      .out_raddr  (out_rd_row),
      .fwd_re     (fwd_rd_en),
      .fwd_raddr  (fwd_rd_addr_e),
      .inv_re     (inv_rd_en),
      .inv_raddr  (inv_rd_addr_e),
      .rdata      (lb1_e_rdata)
  );

  line_bank u_lb1_o (
      .clk        (clk_core),
      .test_mode  (test_mode),
      .role       (role_1),
      .fill_we    (fill_we_o),
      .fill_row   (fill_row),
      .fill_wdata (fill_wdata),
      .fwd_we     (fwd_wr_en),
      .fwd_waddr  (fwd_wr_addr_o),
      .fwd_wdata  (fwd_wr_data_o),
      .inv_we     (inv_wr_en),
      .inv_waddr  (inv_wr_addr_o),
      .inv_wdata  (inv_wr_data_o),
      .out_re     (out_rd_en_o),
      .out_raddr  (out_rd_row),
      .fwd_re     (fwd_rd_en),
      .fwd_raddr  (fwd_rd_addr_o),
      .inv_re     (inv_rd_en),
      .inv_raddr  (inv_rd_addr_o),
      .rdata      (lb1_o_rdata)
  );

  // Line buffer 2
  line_bank u_lb2_e (
      .clk        (clk_core),
      .test_mode  (test_mode),
      .role       (role_2),
      .fill_we    (fill_we_e),
      .fill_row   (fill_row),
      .fill_wdata (fill_wdata),
      .fwd_we     (fwd_wr_en),
      .fwd_waddr  (fwd_wr_addr_e),
      .fwd_wdata  (fwd_wr_data_e),
      .inv_we     (inv_wr_en),
      .inv_waddr  (inv_wr_addr_e),
      .inv_wdata  (inv_wr_data_e),
      .out_re     (out_rd_en_e),
      .out_raddr  (out_rd_row),
      .fwd_re     (fwd_rd_en),
      .fwd_raddr  (fwd_rd_addr_e),
      .inv_re     (inv_rd_en),
      .inv_raddr  (inv_rd_addr_e),
      .rdata      (lb2_e_rdata)
  );

  line_bank u_lb2_o (
      .clk        (clk_core),
      .test_mode  (test_mode),
      .role       (role_2),
      .fill_we    (fill_we_o),
      .fill_row   (fill_row),
      .fill_wdata (fill_wdata),
      .fwd_we     (fwd_wr_en),
      .fwd_waddr  (fwd_wr_addr_o),
      .fwd_wdata  (fwd_wr_data_o),
      .inv_we     (inv_wr_en),
      .inv_waddr  (inv_wr_addr_o),
      .inv_wdata  (inv_wr_data_o),
      .out_re     (out_rd_en_o),
      .out_raddr  (out_rd_row),
      .fwd_re     (fwd_rd_en),
      .fwd_raddr  (fwd_rd_addr_o),
      .inv_re     (inv_rd_en),
      .inv_raddr  (inv_rd_addr_o),
      .rdata      (lb2_o_rdata)
  );

  // Give each client the read data of its buffer
  assign fwd_rd_data_e = buffer_data(fwd_buf, lb0_e_rdata, lb1_e_rdata, lb2_e_rdata);
  assign fwd_rd_data_o = buffer_data(fwd_buf, lb0_o_rdata, lb1_o_rdata, lb2_o_rdata);
  assign inv_rd_data_e = buffer_data(inv_buf, lb0_e_rdata, lb1_e_rdata, lb2_e_rdata);
  assign inv_rd_data_o = buffer_data(inv_buf, lb0_o_rdata, lb1_o_rdata, lb2_o_rdata);
  assign out_rd_data_e = buffer_data(out_buf, lb0_e_rdata, lb1_e_rdata, lb2_e_rdata);
  assign out_rd_data_o = buffer_data(out_buf, lb0_o_rdata, lb1_o_rdata, lb2_o_rdata);

  // Replica
  sram_512x32 u_rep_e (
      .clk       (clk_core),
      .test_mode (test_mode),
      .p0_en     (tp_rep_en_e),
      .p0_we     (tp_we),
      .p0_addr   (tp_addr),
      .p0_wdata  (tp_wdata),
      .p0_rdata  (rep_rdata_e),
      .p1_en     (fwd_rep_en),
      .p1_addr   (fwd_rep_addr_e),
      .p1_rdata  (rep_data_e)
  );

  sram_512x32 u_rep_o (
      .clk       (clk_core),
      .test_mode (test_mode),
      .p0_en     (tp_rep_en_o),
      .p0_we     (tp_we),
      .p0_addr   (tp_addr),
      .p0_wdata  (tp_wdata),
      .p0_rdata  (rep_rdata_o),
      .p1_en     (fwd_rep_en),
      .p1_addr   (fwd_rep_addr_o),
      .p1_rdata  (rep_data_o)
  );

  // Hand twiddle port 0 to the table port while stopped
  assign tw_p0_en = table_port ? tp_tw_en : fwd_tw_en;
  assign tw_p0_we = table_port & tp_we;
  assign tw_p0_addr = table_port ? tp_addr[7:0] : fwd_tw_addr;

  sram_256x32 u_tw (
      .clk       (clk_core),
      .test_mode (test_mode),
      .p0_en     (tw_p0_en),
      .p0_we     (tw_p0_we),
      .p0_addr   (tw_p0_addr),
      .p0_wdata  (tp_wdata),
      .p0_rdata  (tw_rdata),
      .p1_en     (inv_tw_en),
      .p1_addr   (inv_tw_addr),
      .p1_rdata  (inv_tw_data)
  );

  fft_engine #(
      .INVERSE (0)
  ) u_fwd (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .start      (fwd_start),
      .first_peak (fwd_first_peak),
      .done       (fwd_done),
      .exp_sum    (fwd_exp_sum),
      .last_peak  (fwd_last_peak),
      .busy       (),
      .sat        (fwd_sat),
      .rd_en      (fwd_rd_en),
      .rd_addr_e  (fwd_rd_addr_e),
      .rd_addr_o  (fwd_rd_addr_o),
      .rd_data_e  (fwd_rd_data_e),
      .rd_data_o  (fwd_rd_data_o),
      .wr_en      (fwd_wr_en),
      .wr_addr_e  (fwd_wr_addr_e),
      .wr_addr_o  (fwd_wr_addr_o),
      .wr_data_e  (fwd_wr_data_e),
      .wr_data_o  (fwd_wr_data_o),
      .tw_en      (fwd_tw_en),
      .tw_addr    (fwd_tw_addr),
      .tw_data    (tw_rdata),
      .rep_en     (fwd_rep_en),
      .rep_addr_e (fwd_rep_addr_e),
      .rep_addr_o (fwd_rep_addr_o),
      .rep_data_e (rep_data_e),
      .rep_data_o (rep_data_o)
  );

  // The inverse engine has no replica
  fft_engine #(
      .INVERSE (1)
  ) u_inv (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .start      (inv_start),
      .first_peak (inv_first_peak),
      .done       (inv_done),
      .exp_sum    (inv_exp_sum),
      .last_peak  (),
      .busy       (),
      .sat        (inv_sat),
      .rd_en      (inv_rd_en),
      .rd_addr_e  (inv_rd_addr_e),
      .rd_addr_o  (inv_rd_addr_o),
      .rd_data_e  (inv_rd_data_e),
      .rd_data_o  (inv_rd_data_o),
      .wr_en      (inv_wr_en),
      .wr_addr_e  (inv_wr_addr_e),
      .wr_addr_o  (inv_wr_addr_o),
      .wr_data_e  (inv_wr_data_e),
      .wr_data_o  (inv_wr_data_o),
      .tw_en      (inv_tw_en),
      .tw_addr    (inv_tw_addr),
      .tw_data    (inv_tw_data),
      .rep_en     (),
      .rep_addr_e (),
      .rep_addr_o (),
      .rep_data_e (32'h00000000),
      .rep_data_o (32'h00000000)
  );

  out_stage u_out (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .start        (out_start),
      .desc_tag     (desc_tag),
      .desc_exp     (desc_exp),
      .desc_trim    (desc_trim),
      .desc_ref_exp (desc_ref_exp),
      .rd_en_e      (out_rd_en_e),
      .rd_en_o      (out_rd_en_o),
      .rd_row       (out_rd_row),
      .rd_data_e    (out_rd_data_e),
      .rd_data_o    (out_rd_data_o),
      .out_valid    (out_valid),
      .out_ready    (out_ready),
      .out_data     (out_data),
      .out_tag      (out_tag),
      .out_last     (out_last),
      .done         (out_done),
      .line_sent    (line_sent),
      .fill_limit   (fill_limit)
  );

  table_ctrl u_tables (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .req_valid    (req_valid),
      .req_write    (req_write),
      .req_addr     (req_addr),
      .req_wdata    (req_wdata),
      .resp_valid   (resp_valid),
      .resp_error   (resp_error),
      .resp_rdata   (resp_rdata),
      .accept_open  (accept_open),
      .cfg_trim     (cfg_trim),
      .cfg_ref_exp  (cfg_ref_exp),
      .stopped      (stopped),
      .table_port   (table_port),
      .seq_idle     (seq_idle),
      .ib_empty     (ib_empty),
      .at_boundary  (at_boundary),
      .unpack_busy  (unpack_busy),
      .recon_busy   (recon_busy),
      .hdr_error    (hdr_error),
      .len_error    (len_error),
      .line_sent    (line_sent),
      .fwd_sat      (fwd_sat),
      .inv_sat      (inv_sat),
      .irq_pending  (irq_pending),
      .tab_we       (tab_we),
      .tab_sel      (tab_sel),
      .tab_addr     (tab_addr),
      .tab_wdata    (tab_wdata),
      .tab_rdata    (tab_rdata),
      .tp_rep_en_e  (tp_rep_en_e),
      .tp_rep_en_o  (tp_rep_en_o),
      .tp_tw_en     (tp_tw_en),
      .tp_we        (tp_we),
      .tp_addr      (tp_addr),
      .tp_wdata     (tp_wdata),
      .rep_rdata_e  (rep_rdata_e),
      .rep_rdata_o  (rep_rdata_o),
      .tw_rdata     (tw_rdata)
  );

  cfg_bridge u_bridge (
      .hclk            (hclk),
      .hresetn         (hresetn),
      .h_req           (h_req),
      .h_write         (h_write),
      .h_addr          (h_addr),
      .h_wdata         (h_wdata),
      .h_done          (h_done),
      .h_error         (h_error),
      .h_rdata         (h_rdata),
      .h_core_ready    (h_core_ready),
      .h_core_in_reset (h_core_in_reset),
      .clk_core        (clk_core),
      .core_rst_n      (core_rst_n),
      .req_valid       (req_valid),
      .req_write       (req_write),
      .req_addr        (req_addr),
      .req_wdata       (req_wdata),
      .resp_valid      (resp_valid),
      .resp_error      (resp_error),
      .resp_rdata      (resp_rdata)
  );

  ahb_regs u_ahb (
      .hclk            (hclk),
      .hresetn         (hresetn),
      .hsel            (hsel),
      .haddr           (haddr),
      .htrans          (htrans),
      .hwrite          (hwrite),
      .hsize           (hsize),
      .hwdata          (hwdata),
      .hready          (hready),
      .hreadyout       (hreadyout),
      .hresp           (hresp),
      .hrdata          (hrdata),
      .irq_pending     (irq_pending),
      .irq             (irq),
      .h_req           (h_req),
      .h_write         (h_write),
      .h_addr          (h_addr),
      .h_wdata         (h_wdata),
      .h_done          (h_done),
      .h_error         (h_error),
      .h_rdata         (h_rdata),
      .h_core_ready    (h_core_ready),
      .h_core_in_reset (h_core_in_reset)
  );

  // Select one of the three line buffers
  function [31:0] buffer_data;
    input [1:0]  index;
    input [31:0] data_0;
    input [31:0] data_1;
    input [31:0] data_2;
    begin
      buffer_data = ({32{index == 2'd0}} & data_0) | ({32{index == 2'd1}} & data_1) | ({32{index == 2'd2}} & data_2);
    end
  endfunction

endmodule
