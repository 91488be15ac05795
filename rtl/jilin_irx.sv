// Jilin-IRX receive baseband, top level
module jilin_irx
  import jilin_irx_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        ahb_hresetn,

  // samples
  input  logic        afe_valid,
  input  logic        afe_first,
  input  logic        afe_short,
  input  logic [11:0] afe_data0,
  input  logic [11:0] afe_data1,

  // bins
  input  logic        bin_ready,
  output logic        bin_valid,
  output logic [63:0] bin_data,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [14:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  // Chains are stitched after placement, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // Pin registers
  // The sample registers have no reset, because rst is still high at the edge that takes
  // the first sample after rst_n rises.
  logic rst;
  logic in_valid;
  logic in_first;
  logic in_short;
  logic [11:0] in_data0;
  logic [11:0] in_data1;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    in_valid <= afe_valid;
    in_first <= afe_first;
    in_short <= afe_short;
    in_data0 <= afe_data0;
    in_data1 <= afe_data1;
  end

  // Register file and bridge
  logic rx_enable;
  logic cfg_constellation;
  logic [7:0] cfg_lms_symbols;
  logic [3:0] cfg_mu_start;
  logic [3:0] cfg_mu_max;
  logic [15:0] cfg_sco_gain;
  logic [15:0] cfg_sco_track_gain;
  logic [12:0] cfg_first_guard;
  logic [12:0] cfg_head_guard;
  logic [12:0] cfg_payload_guard;
  logic [3:0] cfg_head_symbols;
  logic overflow_clear;
  logic overflow;
  logic [15:0] drop_count;
  logic table_valid;
  logic fft_busy;
  logic waiting;
  logic backend_busy;
  logic tail_busy;
  logic signed [31:0] sigma;
  logic pre_done;
  logic sym_done;
  logic [4:0] ctx_exponent;
  logic tab_req;
  logic tab_port;
  logic [10:0] tab_index;
  logic tab_ack;
  logic [31:0] tab_rdata;

  logic hrst;
  logic bus_start;
  logic bus_write;
  logic [14:2] bus_addr;
  logic [28:0] bus_wdata;
  logic bus_ready;
  logic bus_blocked;
  logic bus_done;
  logic bus_error;
  logic bridge_req;
  logic bridge_write;
  logic [14:2] bridge_addr;
  logic [28:0] bridge_wdata;
  logic bridge_seen;
  logic fabric_reset;
  logic bridge_ack;
  logic [31:0] bridge_rdata;
  logic compute_reset;
  logic reg_req;
  logic reg_write;
  logic [14:2] reg_addr;
  logic [28:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  assign hrst = ~ahb_hresetn;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hrst          (hrst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bus_start     (bus_start),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_ready     (bus_ready),
    .bus_blocked   (bus_blocked),
    .bus_done      (bus_done),
    .bus_error     (bus_error)
  );

  reg_bridge_fabric u_bridge_fabric (
    .hclk          (hclk),
    .hrst          (hrst),
    .start         (bus_start),
    .write         (bus_write),
    .addr          (bus_addr),
    .wdata         (bus_wdata),
    .ready         (bus_ready),
    .blocked       (bus_blocked),
    .done          (bus_done),
    .error         (bus_error),
    .rdata         (ahb_hrdata),
    .req           (bridge_req),
    .req_write     (bridge_write),
    .req_addr      (bridge_addr),
    .req_wdata     (bridge_wdata),
    .seen          (bridge_seen),
    .fabric_reset  (fabric_reset),
    .ack           (bridge_ack),
    .ack_rdata     (bridge_rdata),
    .compute_reset (compute_reset)
  );

  reg_bridge_compute u_bridge_compute (
    .clk            (clk),
    .rst            (rst),
    .req            (bridge_req),
    .req_write      (bridge_write),
    .req_addr       (bridge_addr),
    .req_wdata      (bridge_wdata),
    .seen           (bridge_seen),
    .fabric_reset   (fabric_reset),
    .ack            (bridge_ack),
    .ack_rdata      (bridge_rdata),
    .compute_reset  (compute_reset),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  reg_file u_reg_file (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .tab_req            (tab_req),
    .tab_port           (tab_port),
    .tab_index          (tab_index),
    .tab_ack            (tab_ack),
    .tab_rdata          (tab_rdata),
    .rx_enable          (rx_enable),
    .cfg_constellation  (cfg_constellation),
    .cfg_lms_symbols    (cfg_lms_symbols),
    .cfg_mu_start       (cfg_mu_start),
    .cfg_mu_max         (cfg_mu_max),
    .cfg_sco_gain       (cfg_sco_gain),
    .cfg_sco_track_gain (cfg_sco_track_gain),
    .cfg_first_guard    (cfg_first_guard),
    .cfg_head_guard     (cfg_head_guard),
    .cfg_payload_guard  (cfg_payload_guard),
    .cfg_head_symbols   (cfg_head_symbols),
    .overflow_clear     (overflow_clear),
    .overflow           (overflow),
    .drop_count         (drop_count),
    .table_valid        (table_valid),
    .fft_busy           (fft_busy | waiting),
    .backend_busy       (backend_busy | tail_busy),
    .sigma              (sigma),
    .pre_done           (pre_done),
    .sym_done           (sym_done),
    .exponent           (ctx_exponent)
  );

  // Packer and buffer control
  logic [1:0] buffer_empty;
  logic claim;
  logic claim_buf;
  logic claim_short;
  logic [11:0] claim_number;
  logic [23:0] claim_elapsed;
  logic abandon;
  logic abandon_buf;
  logic complete;
  logic complete_buf;
  logic [14:0] complete_mask;
  logic [3:0] pk_we;
  logic pk_buf;
  logic [7:0] pk_addr;
  logic [127:0] pk_wdata;

  sample_packer u_sample_packer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rx_enable      (rx_enable),
    .first_guard    (cfg_first_guard),
    .head_guard     (cfg_head_guard),
    .payload_guard  (cfg_payload_guard),
    .head_symbols   (cfg_head_symbols),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_short       (in_short),
    .in_data0       (in_data0),
    .in_data1       (in_data1),
    .buffer_empty   (buffer_empty),
    .claim          (claim),
    .claim_buf      (claim_buf),
    .claim_short    (claim_short),
    .claim_number   (claim_number),
    .claim_elapsed  (claim_elapsed),
    .abandon        (abandon),
    .abandon_buf    (abandon_buf),
    .complete       (complete),
    .complete_buf   (complete_buf),
    .complete_mask  (complete_mask),
    .pk_we          (pk_we),
    .pk_buf         (pk_buf),
    .pk_addr        (pk_addr),
    .pk_wdata       (pk_wdata),
    .overflow_clear (overflow_clear),
    .overflow       (overflow),
    .drop_count     (drop_count)
  );

  logic fft_start;
  logic fft_start_buf;
  logic fft_start_short;
  logic [14:0] fft_start_mask;
  logic fft_done;
  logic [4:0] fft_exponent;
  logic sep_busy;
  logic buf_release;
  logic buf_release_id;
  logic desc_buf;
  logic desc_short;
  logic [11:0] desc_number;
  logic [23:0] desc_elapsed;

  buffer_control u_buffer_control (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .claim           (claim),
    .claim_buf       (claim_buf),
    .claim_short     (claim_short),
    .claim_number    (claim_number),
    .claim_elapsed   (claim_elapsed),
    .abandon         (abandon),
    .abandon_buf     (abandon_buf),
    .complete        (complete),
    .complete_buf    (complete_buf),
    .complete_mask   (complete_mask),
    .buffer_empty    (buffer_empty),
    .waiting         (waiting),
    .fft_start       (fft_start),
    .fft_start_buf   (fft_start_buf),
    .fft_start_short (fft_start_short),
    .fft_start_mask  (fft_start_mask),
    .fft_busy        (fft_busy),
    .fft_done        (fft_done),
    .sep_busy        (sep_busy),
    .buf_release     (buf_release),
    .buf_release_id  (buf_release_id),
    .desc_buf        (desc_buf),
    .desc_short      (desc_short),
    .desc_number     (desc_number),
    .desc_elapsed    (desc_elapsed)
  );

  // FFT engine
  logic [3:0] fft_ce;
  logic [3:0] fft_we;
  logic fft_buf;
  logic [3:0][7:0] fft_addr;
  logic [3:0][127:0] fft_wdata;
  logic [3:0][127:0] bank_rdata;

  fft_engine u_fft_engine (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (fft_start),
    .start_buf   (fft_start_buf),
    .start_short (fft_start_short),
    .start_mask  (fft_start_mask),
    .busy        (fft_busy),
    .done        (fft_done),
    .exponent    (fft_exponent),
    .bank_ce     (fft_ce),
    .bank_we     (fft_we),
    .bank_buf    (fft_buf),
    .bank_addr   (fft_addr),
    .bank_wdata  (fft_wdata),
    .bank_rdata  (bank_rdata)
  );

  // Bank channels
  logic sep_sel;
  logic [3:0] sep_ce;
  logic sep_buf;
  logic [3:0][7:0] sep_addr;

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    bank_channel u_bank_channel (
      .clk       (clk),
      .scan_mode (scan_mode),
      .pk_we     (pk_we[j]),
      .pk_buf    (pk_buf),
      .pk_addr   (pk_addr),
      .pk_wdata  (pk_wdata),
      .fft_ce    (fft_ce[j]),
      .fft_we    (fft_we[j]),
      .fft_buf   (fft_buf),
      .fft_addr  (fft_addr[j]),
      .fft_wdata (fft_wdata[j]),
      .sep_sel   (sep_sel),
      .sep_ce    (sep_ce[j]),
      .sep_buf   (sep_buf),
      .sep_addr  (sep_addr[j]),
      .rdata     (bank_rdata[j])
    );
  end

  // Back-end control and separator
  logic be_advance;
  logic active_buf;
  logic sep_read_done;
  logic sep_active;
  logic cordic_active;
  logic cordic_valid;
  logic ctx_start;
  logic ctx_preamble;
  logic [11:0] ctx_number;
  logic [23:0] ctx_elapsed;
  // The register file counts symbols from the control's own pulses
  /* verilator lint_off UNUSEDSIGNAL */
  logic sym_skip;
  /* verilator lint_on UNUSEDSIGNAL */
  logic bk_valid;
  logic [10:0] bk_m;
  logic bk_last;

  backend_control u_backend_control (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .be_advance     (be_advance),
    .fft_done       (fft_done),
    .fft_exponent   (fft_exponent),
    .desc_buf       (desc_buf),
    .desc_short     (desc_short),
    .desc_number    (desc_number),
    .desc_elapsed   (desc_elapsed),
    .sep_busy       (sep_busy),
    .buf_release    (buf_release),
    .buf_release_id (buf_release_id),
    .active_buf     (active_buf),
    .sep_read_done  (sep_read_done),
    .sep_active     (sep_active),
    .cordic_active  (cordic_active),
    .cordic_valid   (cordic_valid),
    .table_valid    (table_valid),
    .tail_busy      (tail_busy),
    .ctx_start      (ctx_start),
    .ctx_preamble   (ctx_preamble),
    .ctx_number     (ctx_number),
    .ctx_elapsed    (ctx_elapsed),
    .ctx_exponent   (ctx_exponent),
    .sym_skip       (sym_skip),
    .pre_done       (pre_done),
    .sym_done       (sym_done),
    .busy           (backend_busy),
    .bk_valid       (bk_valid),
    .bk_m           (bk_m),
    .bk_last        (bk_last)
  );

  logic sep_valid;
  logic signed [16:0] sep_p0_re;
  logic signed [16:0] sep_p0_im;
  logic signed [16:0] sep_p1_re;
  logic signed [16:0] sep_p1_im;

  separator u_separator (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .be_advance  (be_advance),
    .start       (ctx_start),
    .start_buf   (active_buf),
    .start_short (ctx_preamble),
    .read_done   (sep_read_done),
    .busy        (sep_active),
    .sep_sel     (sep_sel),
    .sep_ce      (sep_ce),
    .sep_buf     (sep_buf),
    .sep_addr    (sep_addr),
    .bank_rdata  (bank_rdata),
    .out_valid   (sep_valid),
    .out_p0_re   (sep_p0_re),
    .out_p0_im   (sep_p0_im),
    .out_p1_re   (sep_p1_re),
    .out_p1_im   (sep_p1_im)
  );

  // Vectoring CORDICs
  logic [15:0] bk_l0;
  logic [15:0] bk_t0;
  logic bk_z0;
  logic [15:0] bk_l1;
  logic [15:0] bk_t1;
  logic bk_z1;
  // Both CORDICs run in step, so port 0 alone gives the valid flag
  /* verilator lint_off UNUSEDSIGNAL */
  logic cordic_valid1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic cordic_busy0;
  logic cordic_busy1;

  cordic_vector u_cordic_vector0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .be_advance (be_advance),
    .in_valid   (sep_valid),
    .in_x       (sep_p0_re),
    .in_y       (sep_p0_im),
    .out_valid  (cordic_valid),
    .out_log    (bk_l0),
    .out_phase  (bk_t0),
    .out_zero   (bk_z0),
    .busy       (cordic_busy0)
  );

  cordic_vector u_cordic_vector1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .be_advance (be_advance),
    .in_valid   (sep_valid),
    .in_x       (sep_p1_re),
    .in_y       (sep_p1_im),
    .out_valid  (cordic_valid1),
    .out_log    (bk_l1),
    .out_phase  (bk_t1),
    .out_zero   (bk_z1),
    .busy       (cordic_busy1)
  );

  assign cordic_active = cordic_busy0 | cordic_busy1;

  // Channel table, estimator and SCO tracker
  logic eq_rd;
  logic [7:0] eq_rd_addr;
  logic [255:0] rd_data0;
  logic [255:0] rd_data1;
  logic eq_wr;
  logic [7:0] eq_wr_addr;
  logic [255:0] eq_wr_data0;
  logic [255:0] eq_wr_data1;
  logic est_rd;
  logic est_wr;
  logic [7:0] est_addr;
  logic [255:0] est_wr_data0;
  logic [255:0] est_wr_data1;

  chan_table u_chan_table (
    .clk          (clk),
    .rst          (rst),
    .scan_mode    (scan_mode),
    .eq_rd        (eq_rd),
    .eq_rd_addr   (eq_rd_addr),
    .rd_data0     (rd_data0),
    .rd_data1     (rd_data1),
    .eq_wr        (eq_wr),
    .eq_wr_addr   (eq_wr_addr),
    .eq_wr_data0  (eq_wr_data0),
    .eq_wr_data1  (eq_wr_data1),
    .est_rd       (est_rd),
    .est_wr       (est_wr),
    .est_addr     (est_addr),
    .est_wr_data0 (est_wr_data0),
    .est_wr_data1 (est_wr_data1),
    .tab_req      (tab_req),
    .tab_port     (tab_port),
    .tab_index    (tab_index),
    .tab_ack      (tab_ack),
    .tab_rdata    (tab_rdata),
    .table_valid  (table_valid)
  );

  logic drift_valid;
  logic drift_last;
  logic [7:0] drift_carrier;
  logic [15:0] drift0;
  logic [15:0] drift1;
  logic estimator_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic estimator_done;
  /* verilator lint_on UNUSEDSIGNAL */

  chan_estimator u_chan_estimator (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .be_advance    (be_advance),
    .ctx_start     (ctx_start),
    .ctx_preamble  (ctx_preamble),
    .ctx_exponent  (ctx_exponent),
    .bk_valid      (bk_valid),
    .bk_last       (bk_last),
    .bk_l0         (bk_l0),
    .bk_t0         (bk_t0),
    .bk_z0         (bk_z0),
    .bk_l1         (bk_l1),
    .bk_t1         (bk_t1),
    .bk_z1         (bk_z1),
    .est_rd        (est_rd),
    .est_wr        (est_wr),
    .est_addr      (est_addr),
    .est_wr_data0  (est_wr_data0),
    .est_wr_data1  (est_wr_data1),
    .old_phase0    (rd_data0[31:16]),
    .old_phase1    (rd_data1[31:16]),
    .drift_valid   (drift_valid),
    .drift_last    (drift_last),
    .drift_carrier (drift_carrier),
    .drift0        (drift0),
    .drift1        (drift1),
    .busy          (estimator_busy),
    .pre_done      (estimator_done)
  );

  logic trk_valid;
  logic [10:0] trk_m;
  logic [15:0] trk_err0;
  logic [15:0] trk_err1;
  logic trk_end;
  logic tracker_busy;

  sco_tracker u_sco_tracker (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .be_advance         (be_advance),
    .ctx_start          (ctx_start),
    .ctx_preamble       (ctx_preamble),
    .ctx_number         (ctx_number),
    .cfg_sco_gain       (cfg_sco_gain),
    .cfg_sco_track_gain (cfg_sco_track_gain),
    .drift_valid        (drift_valid),
    .drift_last         (drift_last),
    .drift_carrier      (drift_carrier),
    .drift0             (drift0),
    .drift1             (drift1),
    .trk_valid          (trk_valid),
    .trk_m              (trk_m),
    .trk_err0           (trk_err0),
    .trk_err1           (trk_err1),
    .trk_end            (trk_end),
    .sigma              (sigma),
    .busy               (tracker_busy)
  );

  // Equalizer and bin output
  logic equalizer_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic equalizer_done;
  /* verilator lint_on UNUSEDSIGNAL */

  equalizer u_equalizer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ctx_start         (ctx_start),
    .ctx_preamble      (ctx_preamble),
    .ctx_number        (ctx_number),
    .ctx_elapsed       (ctx_elapsed),
    .ctx_exponent      (ctx_exponent),
    .table_valid       (table_valid),
    .sigma             (sigma),
    .cfg_constellation (cfg_constellation),
    .cfg_lms_symbols   (cfg_lms_symbols),
    .cfg_mu_start      (cfg_mu_start),
    .cfg_mu_max        (cfg_mu_max),
    .bk_valid          (bk_valid),
    .bk_m              (bk_m),
    .bk_last           (bk_last),
    .bk_l0             (bk_l0),
    .bk_t0             (bk_t0),
    .bk_z0             (bk_z0),
    .bk_l1             (bk_l1),
    .bk_t1             (bk_t1),
    .bk_z1             (bk_z1),
    .eq_rd             (eq_rd),
    .eq_rd_addr        (eq_rd_addr),
    .rd_data0          (rd_data0),
    .rd_data1          (rd_data1),
    .eq_wr             (eq_wr),
    .eq_wr_addr        (eq_wr_addr),
    .eq_wr_data0       (eq_wr_data0),
    .eq_wr_data1       (eq_wr_data1),
    .trk_valid         (trk_valid),
    .trk_m             (trk_m),
    .trk_err0          (trk_err0),
    .trk_err1          (trk_err1),
    .trk_end           (trk_end),
    .bin_ready         (bin_ready),
    .bin_valid         (bin_valid),
    .bin_data          (bin_data),
    .be_advance        (be_advance),
    .sym_done          (equalizer_done),
    .busy              (equalizer_busy)
  );

  assign tail_busy = estimator_busy | tracker_busy | equalizer_busy;

endmodule
