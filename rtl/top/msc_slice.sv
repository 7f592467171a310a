// Memory-side cache slice
module msc_slice
  import msc_pkg::*;
(
  // clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // link requests
  input  logic         lk_req_valid,
  output logic         lk_req_ready,
  input  logic [35:0]  lk_req_addr,
  input  logic [1:0]   lk_req_opcode,
  input  logic [7:0]   lk_req_tag,
  input  logic [511:0] lk_req_wdata,

  // link responses
  output logic         lk_rsp_valid,
  input  logic         lk_rsp_ready,
  output logic [7:0]   lk_rsp_tag,
  output logic [1:0]   lk_rsp_status,
  output logic [511:0] lk_rsp_data,

  // controller requests
  output logic         mc_req_valid,
  output logic         mc_req_write,
  output logic [29:0]  mc_req_addr,
  output logic [5:0]   mc_req_id,
  output logic [511:0] mc_req_wdata,
  input  logic         mc_req_credit,

  // controller read data
  input  logic         mc_rsp_valid,
  input  logic [5:0]   mc_rsp_id,
  input  logic [511:0] mc_rsp_data,
  output logic         mc_rsp_credit,

  // controller reset handshake
  output logic         mc_slice_ready,
  input  logic         mc_ctrl_ready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // burst and protection attributes need no action
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // resets
  logic              core_rst_n;
  logic [3:0]        bank_rst_n;
  logic              sched_rst_n;

  // bank request bus
  logic [3:0]        bank_req_valid;
  logic [3:0]        bank_req_credit;
  logic [1:0]        bank_req_op;
  logic [29:2]       bank_req_addr;
  logic [7:0]        bank_req_tag;
  logic [511:0]      bank_req_wdata;

  // bank responses
  logic [3:0]        bank_rsp_valid;
  logic [3:0]        bank_rsp_credit;
  logic [3:0][7:0]   bank_rsp_tag;
  logic [3:0][1:0]   bank_rsp_status;
  logic [3:0][511:0] bank_rsp_data;

  // bank memory requests and fills
  logic [3:0]        bank_mreq_valid;
  logic [3:0]        bank_mreq_credit;
  logic [3:0][1:0]   bank_mreq_kind;
  logic [3:0][29:2]  bank_mreq_addr;
  logic [3:0][2:0]   bank_mreq_id;
  logic [3:0][511:0] bank_mreq_data;
  logic [3:0]        bank_fill_valid;
  logic [3:0]        bank_fill_credit;
  logic [2:0]        bank_fill_id;
  logic [511:0]      bank_fill_data;

  // bank status and events
  logic [3:0]        bank_ready;
  logic [3:0]        bank_up;
  logic [3:0]        evt_read_hit;
  logic [3:0]        evt_read_miss;
  logic [3:0]        evt_write_hit;
  logic [3:0]        evt_write_miss;
  logic [3:0]        evt_writeback;
  logic [3:0]        evt_prefetch_fill;
  logic [3:0]        evt_prefetch_useful;
  logic [3:0]        evt_parity_error;

  // scheduler memory side
  logic              sched_mreq_valid;
  logic              sched_mreq_credit;
  logic [1:0]        sched_mreq_kind;
  logic [29:0]       sched_mreq_addr;
  logic [2:0]        sched_mreq_id;
  logic [511:0]      sched_mreq_data;
  logic              sched_fill_valid;
  logic              sched_fill_credit;
  logic [1:0]        sched_fill_bank;
  logic [2:0]        sched_fill_id;
  logic [511:0]      sched_fill_data;
  logic              sched_up;

  // scheduler controller side
  logic              sched_mc_req_valid;
  logic              sched_mc_req_write;
  logic [29:0]       sched_mc_req_addr;
  logic [5:0]        sched_mc_req_id;
  logic [511:0]      sched_mc_req_wdata;
  logic              sched_mc_req_credit;
  logic              sched_mc_rsp_valid;
  logic [5:0]        sched_mc_rsp_id;
  logic [511:0]      sched_mc_rsp_data;
  logic              sched_mc_rsp_credit;
  logic              sched_mc_slice_ready;
  logic              sched_mc_ctrl_ready;

  // scheduler events
  logic              evt_row_hit;
  logic              evt_wbuf_forward;
  logic              evt_age_promotion;
  logic [6:0]        wbuf_waiting;

  // intake, prefetcher and return network
  logic              core_ready;
  logic              prefetch_valid;
  logic              prefetch_urgent;
  logic [29:0]       prefetch_line;
  logic              prefetch_take;
  logic              demand_valid;
  logic [29:0]       demand_line;
  logic [7:0]        demand_tag;
  logic              error_valid;
  logic [7:0]        error_tag;
  logic              error_take;
  logic              sent_valid;
  logic [7:0]        sent_tag;
  logic [1:0]        sent_status;

  // register handshake and configuration
  logic              request_toggle;
  logic [4:0]        request_index;
  logic              request_write;
  logic [31:0]       request_wdata;
  logic              ack_toggle;
  logic [31:0]       read_data;
  logic              requests_open;
  logic              flag_clear_open;
  logic              prefetch_enable;
  logic [3:0]        parity_flip;
  logic [3:0]        age_limit;
  logic [5:0]        t_row_miss;
  logic [3:0]        t_row_hit;
  logic [5:0]        t_write_recovery;

  // Chains 0 to 3 run through u_bank0 and u_bank2, chains 4 to 7 through u_bank1, u_bank3 and u_sched.
  // The flow puts the top's own scan flops in front of the first partition of each chain.
  logic [3:0][3:0]   bank_scan_out;
  logic [3:0]        sched_scan_out;

  assign scan_out = {sched_scan_out, bank_scan_out[2]};

  // reset distribution
  msc_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .bank_rst_n  (bank_rst_n),
    .sched_rst_n (sched_rst_n)
  );

  // banks
  msc_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (bank_scan_out[0]),
    .req_valid           (bank_req_valid[0]),
    .req_credit          (bank_req_credit[0]),
    .req_op              (bank_req_op),
    .req_addr            (bank_req_addr),
    .req_tag             (bank_req_tag),
    .req_wdata           (bank_req_wdata),
    .rsp_valid           (bank_rsp_valid[0]),
    .rsp_credit          (bank_rsp_credit[0]),
    .rsp_tag             (bank_rsp_tag[0]),
    .rsp_status          (bank_rsp_status[0]),
    .rsp_data            (bank_rsp_data[0]),
    .mreq_valid          (bank_mreq_valid[0]),
    .mreq_credit         (bank_mreq_credit[0]),
    .mreq_kind           (bank_mreq_kind[0]),
    .mreq_addr           (bank_mreq_addr[0]),
    .mreq_id             (bank_mreq_id[0]),
    .mreq_data           (bank_mreq_data[0]),
    .fill_valid          (bank_fill_valid[0]),
    .fill_credit         (bank_fill_credit[0]),
    .fill_id             (bank_fill_id),
    .fill_data           (bank_fill_data),
    .cfg_parity_flip     (parity_flip[0]),
    .evt_read_hit        (evt_read_hit[0]),
    .evt_read_miss       (evt_read_miss[0]),
    .evt_write_hit       (evt_write_hit[0]),
    .evt_write_miss      (evt_write_miss[0]),
    .evt_writeback       (evt_writeback[0]),
    .evt_prefetch_fill   (evt_prefetch_fill[0]),
    .evt_prefetch_useful (evt_prefetch_useful[0]),
    .evt_parity_error    (evt_parity_error[0]),
    .ready               (bank_ready[0])
  );

  msc_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (bank_scan_out[1]),
    .req_valid           (bank_req_valid[1]),
    .req_credit          (bank_req_credit[1]),
    .req_op              (bank_req_op),
    .req_addr            (bank_req_addr),
    .req_tag             (bank_req_tag),
    .req_wdata           (bank_req_wdata),
    .rsp_valid           (bank_rsp_valid[1]),
    .rsp_credit          (bank_rsp_credit[1]),
    .rsp_tag             (bank_rsp_tag[1]),
    .rsp_status          (bank_rsp_status[1]),
    .rsp_data            (bank_rsp_data[1]),
    .mreq_valid          (bank_mreq_valid[1]),
    .mreq_credit         (bank_mreq_credit[1]),
    .mreq_kind           (bank_mreq_kind[1]),
    .mreq_addr           (bank_mreq_addr[1]),
    .mreq_id             (bank_mreq_id[1]),
    .mreq_data           (bank_mreq_data[1]),
    .fill_valid          (bank_fill_valid[1]),
    .fill_credit         (bank_fill_credit[1]),
    .fill_id             (bank_fill_id),
    .fill_data           (bank_fill_data),
    .cfg_parity_flip     (parity_flip[1]),
    .evt_read_hit        (evt_read_hit[1]),
    .evt_read_miss       (evt_read_miss[1]),
    .evt_write_hit       (evt_write_hit[1]),
    .evt_write_miss      (evt_write_miss[1]),
    .evt_writeback       (evt_writeback[1]),
    .evt_prefetch_fill   (evt_prefetch_fill[1]),
    .evt_prefetch_useful (evt_prefetch_useful[1]),
    .evt_parity_error    (evt_parity_error[1]),
    .ready               (bank_ready[1])
  );

  msc_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (bank_scan_out[0]),
    .scan_out            (bank_scan_out[2]),
    .req_valid           (bank_req_valid[2]),
    .req_credit          (bank_req_credit[2]),
    .req_op              (bank_req_op),
    .req_addr            (bank_req_addr),
    .req_tag             (bank_req_tag),
    .req_wdata           (bank_req_wdata),
    .rsp_valid           (bank_rsp_valid[2]),
    .rsp_credit          (bank_rsp_credit[2]),
    .rsp_tag             (bank_rsp_tag[2]),
    .rsp_status          (bank_rsp_status[2]),
    .rsp_data            (bank_rsp_data[2]),
    .mreq_valid          (bank_mreq_valid[2]),
    .mreq_credit         (bank_mreq_credit[2]),
    .mreq_kind           (bank_mreq_kind[2]),
    .mreq_addr           (bank_mreq_addr[2]),
    .mreq_id             (bank_mreq_id[2]),
    .mreq_data           (bank_mreq_data[2]),
    .fill_valid          (bank_fill_valid[2]),
    .fill_credit         (bank_fill_credit[2]),
    .fill_id             (bank_fill_id),
    .fill_data           (bank_fill_data),
    .cfg_parity_flip     (parity_flip[2]),
    .evt_read_hit        (evt_read_hit[2]),
    .evt_read_miss       (evt_read_miss[2]),
    .evt_write_hit       (evt_write_hit[2]),
    .evt_write_miss      (evt_write_miss[2]),
    .evt_writeback       (evt_writeback[2]),
    .evt_prefetch_fill   (evt_prefetch_fill[2]),
    .evt_prefetch_useful (evt_prefetch_useful[2]),
    .evt_parity_error    (evt_parity_error[2]),
    .ready               (bank_ready[2])
  );

  msc_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (bank_scan_out[1]),
    .scan_out            (bank_scan_out[3]),
    .req_valid           (bank_req_valid[3]),
    .req_credit          (bank_req_credit[3]),
    .req_op              (bank_req_op),
    .req_addr            (bank_req_addr),
    .req_tag             (bank_req_tag),
    .req_wdata           (bank_req_wdata),
    .rsp_valid           (bank_rsp_valid[3]),
    .rsp_credit          (bank_rsp_credit[3]),
    .rsp_tag             (bank_rsp_tag[3]),
    .rsp_status          (bank_rsp_status[3]),
    .rsp_data            (bank_rsp_data[3]),
    .mreq_valid          (bank_mreq_valid[3]),
    .mreq_credit         (bank_mreq_credit[3]),
    .mreq_kind           (bank_mreq_kind[3]),
    .mreq_addr           (bank_mreq_addr[3]),
    .mreq_id             (bank_mreq_id[3]),
    .mreq_data           (bank_mreq_data[3]),
    .fill_valid          (bank_fill_valid[3]),
    .fill_credit         (bank_fill_credit[3]),
    .fill_id             (bank_fill_id),
    .fill_data           (bank_fill_data),
    .cfg_parity_flip     (parity_flip[3]),
    .evt_read_hit        (evt_read_hit[3]),
    .evt_read_miss       (evt_read_miss[3]),
    .evt_write_hit       (evt_write_hit[3]),
    .evt_write_miss      (evt_write_miss[3]),
    .evt_writeback       (evt_writeback[3]),
    .evt_prefetch_fill   (evt_prefetch_fill[3]),
    .evt_prefetch_useful (evt_prefetch_useful[3]),
    .evt_parity_error    (evt_parity_error[3]),
    .ready               (bank_ready[3])
  );

  // scheduler
  msc_sched u_sched (
    .clk                  (clk),
    .rst_n                (sched_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (bank_scan_out[3]),
    .scan_out             (sched_scan_out),
    .mreq_valid           (sched_mreq_valid),
    .mreq_credit          (sched_mreq_credit),
    .mreq_kind            (sched_mreq_kind),
    .mreq_addr            (sched_mreq_addr),
    .mreq_id              (sched_mreq_id),
    .mreq_data            (sched_mreq_data),
    .fill_valid           (sched_fill_valid),
    .fill_credit          (sched_fill_credit),
    .fill_bank            (sched_fill_bank),
    .fill_id              (sched_fill_id),
    .fill_data            (sched_fill_data),
    .mc_req_valid         (sched_mc_req_valid),
    .mc_req_write         (sched_mc_req_write),
    .mc_req_addr          (sched_mc_req_addr),
    .mc_req_id            (sched_mc_req_id),
    .mc_req_wdata         (sched_mc_req_wdata),
    .mc_req_credit        (sched_mc_req_credit),
    .mc_rsp_valid         (sched_mc_rsp_valid),
    .mc_rsp_id            (sched_mc_rsp_id),
    .mc_rsp_data          (sched_mc_rsp_data),
    .mc_rsp_credit        (sched_mc_rsp_credit),
    .mc_slice_ready       (sched_mc_slice_ready),
    .mc_ctrl_ready        (sched_mc_ctrl_ready),
    .cfg_age_limit        (age_limit),
    .cfg_t_row_miss       (t_row_miss),
    .cfg_t_row_hit        (t_row_hit),
    .cfg_t_write_recovery (t_write_recovery),
    .evt_row_hit          (evt_row_hit),
    .evt_wbuf_forward     (evt_wbuf_forward),
    .evt_age_promotion    (evt_age_promotion),
    .wbuf_waiting         (wbuf_waiting)
  );

  // link request intake
  msc_intake u_intake (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lk_req_valid    (lk_req_valid),
    .lk_req_ready    (lk_req_ready),
    .lk_req_addr     (lk_req_addr),
    .lk_req_opcode   (lk_req_opcode),
    .lk_req_tag      (lk_req_tag),
    .lk_req_wdata    (lk_req_wdata),
    .bank_ready      (bank_ready),
    .sched_up        (sched_up),
    .core_ready      (core_ready),
    .bank_up         (bank_up),
    .req_valid       (bank_req_valid),
    .req_credit      (bank_req_credit),
    .req_op          (bank_req_op),
    .req_addr        (bank_req_addr),
    .req_tag         (bank_req_tag),
    .req_wdata       (bank_req_wdata),
    .prefetch_valid  (prefetch_valid),
    .prefetch_urgent (prefetch_urgent),
    .prefetch_line   (prefetch_line),
    .prefetch_take   (prefetch_take),
    .demand_valid    (demand_valid),
    .demand_line     (demand_line),
    .demand_tag      (demand_tag),
    .error_valid     (error_valid),
    .error_tag       (error_tag),
    .error_take      (error_take)
  );

  // stream prefetcher
  msc_prefetcher u_prefetcher (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enable           (prefetch_enable),
    .demand_valid     (demand_valid),
    .demand_line      (demand_line),
    .demand_tag       (demand_tag),
    .response_valid   (sent_valid),
    .response_tag     (sent_tag),
    .response_status  (sent_status),
    .candidate_valid  (prefetch_valid),
    .candidate_urgent (prefetch_urgent),
    .candidate_line   (prefetch_line),
    .candidate_take   (prefetch_take)
  );

  // response return network
  msc_return u_return (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bank_up       (bank_up),
    .rsp_valid     (bank_rsp_valid),
    .rsp_credit    (bank_rsp_credit),
    .rsp_tag       (bank_rsp_tag),
    .rsp_status    (bank_rsp_status),
    .rsp_data      (bank_rsp_data),
    .error_valid   (error_valid),
    .error_tag     (error_tag),
    .error_take    (error_take),
    .lk_rsp_valid  (lk_rsp_valid),
    .lk_rsp_ready  (lk_rsp_ready),
    .lk_rsp_tag    (lk_rsp_tag),
    .lk_rsp_status (lk_rsp_status),
    .lk_rsp_data   (lk_rsp_data),
    .sent_valid    (sent_valid),
    .sent_tag      (sent_tag),
    .sent_status   (sent_status)
  );

  // memory hub
  msc_mem_hub u_mem_hub (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bank_up          (bank_up),
    .sched_up         (sched_up),
    .bank_mreq_valid  (bank_mreq_valid),
    .bank_mreq_credit (bank_mreq_credit),
    .bank_mreq_kind   (bank_mreq_kind),
    .bank_mreq_addr   (bank_mreq_addr),
    .bank_mreq_id     (bank_mreq_id),
    .bank_mreq_data   (bank_mreq_data),
    .mreq_valid       (sched_mreq_valid),
    .mreq_credit      (sched_mreq_credit),
    .mreq_kind        (sched_mreq_kind),
    .mreq_addr        (sched_mreq_addr),
    .mreq_id          (sched_mreq_id),
    .mreq_data        (sched_mreq_data),
    .fill_valid       (sched_fill_valid),
    .fill_credit      (sched_fill_credit),
    .fill_bank        (sched_fill_bank),
    .fill_id          (sched_fill_id),
    .fill_data        (sched_fill_data),
    .bank_fill_valid  (bank_fill_valid),
    .bank_fill_credit (bank_fill_credit),
    .bank_fill_id     (bank_fill_id),
    .bank_fill_data   (bank_fill_data)
  );

  // controller port registers
  msc_mc_port u_mc_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sched_req_valid   (sched_mc_req_valid),
    .sched_req_write   (sched_mc_req_write),
    .sched_req_addr    (sched_mc_req_addr),
    .sched_req_id      (sched_mc_req_id),
    .sched_req_wdata   (sched_mc_req_wdata),
    .sched_req_credit  (sched_mc_req_credit),
    .sched_rsp_valid   (sched_mc_rsp_valid),
    .sched_rsp_id      (sched_mc_rsp_id),
    .sched_rsp_data    (sched_mc_rsp_data),
    .sched_rsp_credit  (sched_mc_rsp_credit),
    .sched_slice_ready (sched_mc_slice_ready),
    .sched_ctrl_ready  (sched_mc_ctrl_ready),
    .mc_req_valid      (mc_req_valid),
    .mc_req_write      (mc_req_write),
    .mc_req_addr       (mc_req_addr),
    .mc_req_id         (mc_req_id),
    .mc_req_wdata      (mc_req_wdata),
    .mc_req_credit     (mc_req_credit),
    .mc_rsp_valid      (mc_rsp_valid),
    .mc_rsp_id         (mc_rsp_id),
    .mc_rsp_data       (mc_rsp_data),
    .mc_rsp_credit     (mc_rsp_credit),
    .mc_slice_ready    (mc_slice_ready),
    .mc_ctrl_ready     (mc_ctrl_ready)
  );

  // AHB-Lite slave
  msc_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .requests_open  (requests_open),
    .flag_clear_open(flag_clear_open),
    .request_toggle (request_toggle),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ack_toggle     (ack_toggle),
    .read_data      (read_data)
  );

  // registers and counters
  msc_reg_file u_reg_file (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request_toggle   (request_toggle),
    .request_index    (request_index),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .ack_toggle       (ack_toggle),
    .read_data        (read_data),
    .requests_open    (requests_open),
    .flag_clear_open  (flag_clear_open),
    .core_ready       (core_ready),
    .read_hit         (evt_read_hit),
    .read_miss        (evt_read_miss),
    .write_hit        (evt_write_hit),
    .write_miss       (evt_write_miss),
    .writeback        (evt_writeback),
    .prefetch_fill    (evt_prefetch_fill),
    .prefetch_useful  (evt_prefetch_useful),
    .parity_error     (evt_parity_error),
    .row_hit          (evt_row_hit),
    .wbuf_forward     (evt_wbuf_forward),
    .age_promotion    (evt_age_promotion),
    .wbuf_waiting     (wbuf_waiting),
    .prefetch_enable  (prefetch_enable),
    .parity_flip      (parity_flip),
    .age_limit        (age_limit),
    .t_row_miss       (t_row_miss),
    .t_row_hit        (t_row_hit),
    .t_write_recovery (t_write_recovery)
  );

endmodule
