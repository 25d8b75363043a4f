// Core: every unit, the SRAMs and the clock and reset block
module amaryllis_core
  import amaryllis_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // Misc pins
  output logic        tick_10ms,
  output logic        alarm,

  // Downlink IQ
  output logic [15:0] dl_iq_data,
  output logic        dl_iq_clk,
  output logic        dl_iq_valid,
  output logic        dl_iq_frame,

  // Uplink IQ
  input  logic [15:0] ul_iq_data,
  input  logic        ul_iq_clk,
  input  logic        ul_iq_valid,
  input  logic        ul_iq_frame,

  // RMII
  input  logic        rmii_ref_clk,
  input  logic        rmii_crs_dv,
  input  logic [1:0]  rmii_rxd,
  output logic        rmii_tx_en,
  output logic [1:0]  rmii_txd,

  // SPI
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_irq_n,

  // PHY
  input  logic [9:0]  phy_rx_data,
  input  logic        phy_rx_clk,
  output logic [9:0]  phy_tx_data,
  output logic        phy_tx_clk,
  output logic        phy_rate_sel,
  output logic        phy_tx_enable,
  output logic        phy_rx_enable,
  output logic        phy_loopback,
  input  logic        phy_pll_lock,
  input  logic        phy_cdr_lock,
  input  logic        phy_rx_los
);

  // Clocks and resets
  logic        clk_rx;
  logic        clk_ul;
  logic        clk_rmii;
  logic        clk_spi;
  logic        tx_clk_enable;
  logic        pll_lock;
  logic        cdr_lock;
  logic        rst_host_n;
  logic        rst_core_n;
  logic        rst_rx_n;
  logic        rst_ul_n;
  logic        rst_eth_core_n;
  logic        rst_eth_rmii_n;
  logic        soft_reset_rx;
  logic        soft_reset_core;
  logic        soft_reset_ul;
  logic        soft_reset_rmii;

  // Host
  logic        host_request;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic        host_read_valid;
  logic [31:0] host_read_data;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_write_data;
  logic        hdlc_req;
  logic        hdlc_ack;
  logic [31:0] hdlc_read_data;
  logic        cw_req;
  logic        cw_ack;
  logic [31:0] cw_read_data;

  // Configuration
  logic        link_enable;
  logic        rate_auto;
  logic        rate_start;
  logic        passive;
  logic        eth_enable;
  logic        hdlc_enable;
  logic [7:0]  offered_version;
  logic [2:0]  offered_hdlc_rate;
  logic [5:0]  offered_pointer;
  logic        send_reset;
  logic        send_sdi;
  logic [4:0]  alarm_mask;
  logic [13:0] irq_enable;
  logic        freeze;

  // Interrupts
  logic [13:0] irq_event;
  logic [13:0] irq_status;
  logic        irq_clear;
  logic [13:0] irq_clear_mask;

  // Receive link
  logic [9:0]  eb_code;
  logic        eb_code_valid;
  logic        eb_running;
  logic        rate_wide;
  logic [4:0]  eb_fill;
  logic        eb_slip;
  logic [7:0]  eb_slip_count;
  logic        tick_arm;
  logic [9:0]  align_code;
  logic        align_valid;
  logic        rx_comma;
  logic [3:0]  comma_offset;
  logic [7:0]  dec_data;
  logic        dec_error;
  logic        rx_word_valid;
  logic [15:0] rx_word;
  logic [3:0]  rx_word_index;
  logic [7:0]  rx_bf_index;
  logic        rx_hf_start;
  logic        rx_hf_sync;
  logic [7:0]  rx_hfn;
  logic [11:0] rx_bfn;
  logic        rx_code_error;
  logic        dl_burst_mute;

  // Transmit link
  logic        tx_bf_start;
  logic [7:0]  tx_next_x;
  logic [15:0] tx_cw_next;
  logic [7:0]  tx_byte;
  logic        tx_k;
  logic        tx_byte_valid;

  // Uplink IQ
  logic        ul_word_available;
  logic [15:0] ul_word;
  logic        ul_word_first;
  logic        ul_pop;
  logic        ul_slot;
  logic        ul_slot_first;
  logic        ul_error;

  // Control words and startup
  logic        cm_active_hdlc;
  logic        cm_active_eth;
  logic [2:0]  link_state;
  logic        state_change;
  logic        rate_sel;
  logic [7:0]  agreed_version;
  logic [2:0]  agreed_hdlc_rate;
  logic [5:0]  agreed_pointer;
  logic        agreed_valid;
  logic [7:0]  tx_version;
  logic [2:0]  tx_hdlc_rate;
  logic [5:0]  tx_pointer;
  logic        rx_version_valid;
  logic [7:0]  rx_version;
  logic [2:0]  rx_hdlc_rate;
  logic        rx_l1_valid;
  logic [4:0]  rx_l1_inband;
  logic [5:0]  rx_pointer;
  logic        frozen_valid;
  logic [7:0]  frozen_hfn;
  logic        hdlc_rx_valid;
  logic [15:0] hdlc_rx_bits;
  logic        eth_rx_valid;
  logic [15:0] eth_rx_bits;
  logic [15:0] hdlc_tx_bits;
  logic        hdlc_tx_take;
  logic [15:0] eth_tx_bits;
  logic        eth_tx_take;

  // L1 alarms
  logic        rx_los_sync;
  logic        los;
  logic        lof;
  logic [4:0]  received_l1;
  logic [4:0]  tx_l1_bits;
  logic        irq_los;
  logic        irq_lof;
  logic        irq_rai;
  logic        irq_sdi;
  logic        irq_reset_request;
  logic        irq_sync_lost;

  // HDLC
  logic        hdlc_rx_data_valid;
  logic [7:0]  hdlc_rx_data;
  logic        hdlc_rx_frame_done;
  logic        hdlc_rx_frame_discard;
  logic        hdlc_rx_fcs_error;
  logic        hdlc_rx_abort;
  logic        hdlc_tx_data_valid;
  logic [7:0]  hdlc_tx_data;
  logic        hdlc_tx_data_last;
  logic        hdlc_tx_data_take;
  logic        hdlc_tx_frame_sent;
  logic        hdlc_tx_sending;
  logic        hdlc_counters_clear;
  logic [8:0]  hdlc_tx_free_words;
  logic [3:0]  hdlc_tx_frames_waiting;
  logic        hdlc_tx_busy;
  logic        hdlc_rx_frame_available;
  logic [7:0]  hdlc_rx_start_word;
  logic [10:0] hdlc_rx_length;
  logic [7:0]  hdlc_count_received;
  logic [7:0]  hdlc_count_fcs_errors;
  logic [7:0]  hdlc_count_aborts;
  logic [7:0]  hdlc_count_dropped;
  logic        irq_hdlc_rx_frame;
  logic        irq_hdlc_tx_done;
  logic        irq_hdlc_rx_error;

  // Ethernet queue ports, RMII to link (q0, q1) and link to RMII (q2, q3)
  logic [31:0] rmii_write_data;
  logic        rmii_write_good;
  logic [10:0] rmii_write_length;
  logic [31:0] link_write_data;
  logic        link_write_good;
  logic [10:0] link_write_length;
  logic [3:0]  eth_write_word;
  logic [3:0]  eth_write_end;
  logic [3:0]  eth_write_stored;
  logic [3:0]  eth_write_dropped;
  logic [3:0]  eth_read_ready;
  logic [10:0] eth_read_length [4];
  logic [3:0]  eth_read_request;
  logic [3:0]  eth_read_valid;
  logic [31:0] eth_read_data [4];
  logic [3:0]  eth_read_release;
  logic        clear_rmii_rx;
  logic        clear_rmii_drop;
  logic        clear_link_rx;
  logic        clear_link_drop;
  logic        clear_tx;
  logic [31:0] count_rmii_rx;
  logic [15:0] count_rmii_drop;
  logic [15:0] count_rmii_tx;
  logic [31:0] count_link_rx;
  logic [15:0] count_link_drop;
  logic [15:0] count_link_tx;
  logic        rmii_drop_event;
  logic        link_drop_event;

  // SRAM ports
  logic        cw_rx_ram_enable;
  logic        cw_rx_ram_write;
  logic [8:0]  cw_rx_ram_address;
  logic [15:0] cw_rx_ram_write_data;
  logic [15:0] cw_rx_ram_read_data;
  logic        cw_tx_ram_enable;
  logic        cw_tx_ram_write;
  logic [7:0]  cw_tx_ram_address;
  logic [15:0] cw_tx_ram_write_data;
  logic [15:0] cw_tx_ram_read_data;
  logic        hdlc_tx_ram_enable;
  logic        hdlc_tx_ram_write;
  logic [7:0]  hdlc_tx_ram_address;
  logic [31:0] hdlc_tx_ram_write_data;
  logic [31:0] hdlc_tx_ram_read_data;
  logic        hdlc_rx_ram_enable;
  logic        hdlc_rx_ram_write;
  logic [7:0]  hdlc_rx_ram_address;
  logic [31:0] hdlc_rx_ram_write_data;
  logic [31:0] hdlc_rx_ram_read_data;
  logic [3:0]  eth_a_ram_enable;
  logic [3:0]  eth_a_ram_write;
  logic [8:0]  eth_a_ram_address [4];
  logic [31:0] eth_a_ram_write_data [4];
  logic [31:0] eth_a_ram_read_data [4];
  logic [3:0]  eth_b_ram_enable;
  logic [3:0]  eth_b_ram_write;
  logic [8:0]  eth_b_ram_address [4];
  logic [31:0] eth_b_ram_write_data [4];
  logic [31:0] eth_b_ram_read_data [4];

  // Scan chains are stitched after synthesis, so scan_in has no load here.
  assign scan_out = '0;

  // Clocks and resets
  clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rx_clk_in       (phy_rx_clk),
    .ul_iq_clk_in    (ul_iq_clk),
    .rmii_ref_clk_in (rmii_ref_clk),
    .spi_sclk_in     (spi_sclk),
    .rx_clk          (clk_rx),
    .ul_iq_clk       (clk_ul),
    .rmii_ref_clk    (clk_rmii),
    .spi_sclk        (clk_spi),
    .tx_clk_enable   (tx_clk_enable),
    .tx_clk          (phy_tx_clk),
    .pll_lock_in     (phy_pll_lock),
    .cdr_lock_in     (phy_cdr_lock),
    .pll_lock        (pll_lock),
    .cdr_lock        (cdr_lock),
    .soft_reset_rx   (soft_reset_rx),
    .soft_reset_core (soft_reset_core),
    .soft_reset_ul   (soft_reset_ul),
    .soft_reset_rmii (soft_reset_rmii),
    .rst_host_n      (rst_host_n),
    .rst_core_n      (rst_core_n),
    .rst_rx_n        (rst_rx_n),
    .rst_ul_n        (rst_ul_n),
    .rst_eth_core_n  (rst_eth_core_n),
    .rst_eth_rmii_n  (rst_eth_rmii_n)
  );

  // Host interface
  spi_slave u_spi_slave (
    .clk             (clk_core),
    .rst_n           (rst_host_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .spi_sclk        (clk_spi),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_read_valid (host_read_valid),
    .host_read_data  (host_read_data)
  );

  reg_file u_reg_file (
    .clk                     (clk_core),
    .rst_n                   (rst_host_n),
    .scan_en                 (scan_en),
    .host_request            (host_request),
    .host_write              (host_write),
    .host_address            (host_address),
    .host_write_data         (host_write_data),
    .host_read_valid         (host_read_valid),
    .host_read_data          (host_read_data),
    .link_enable             (link_enable),
    .rate_auto               (rate_auto),
    .rate_start              (rate_start),
    .loopback                (phy_loopback),
    .passive                 (passive),
    .eth_enable              (eth_enable),
    .hdlc_enable             (hdlc_enable),
    .offered_version         (offered_version),
    .offered_hdlc_rate       (offered_hdlc_rate),
    .offered_pointer         (offered_pointer),
    .send_reset              (send_reset),
    .send_sdi                (send_sdi),
    .alarm_mask              (alarm_mask),
    .irq_enable              (irq_enable),
    .freeze                  (freeze),
    .soft_reset_rx           (soft_reset_rx),
    .soft_reset_core         (soft_reset_core),
    .soft_reset_ul           (soft_reset_ul),
    .soft_reset_rmii         (soft_reset_rmii),
    .irq_clear               (irq_clear),
    .irq_clear_mask          (irq_clear_mask),
    .hdlc_counters_clear     (hdlc_counters_clear),
    .clear_rmii_rx           (clear_rmii_rx),
    .clear_rmii_drop         (clear_rmii_drop),
    .clear_link_rx           (clear_link_rx),
    .clear_link_drop         (clear_link_drop),
    .clear_tx                (clear_tx),
    .link_state              (link_state),
    .rate_sel                (rate_sel),
    .hf_sync                 (rx_hf_sync),
    .pll_lock                (pll_lock),
    .cdr_lock                (cdr_lock),
    .rx_los                  (rx_los_sync),
    .agreed_version          (agreed_version),
    .agreed_hdlc_rate        (agreed_hdlc_rate),
    .agreed_pointer          (agreed_pointer),
    .agreed_valid            (agreed_valid),
    .received_l1             (received_l1),
    .local_los               (los),
    .local_lof               (lof),
    .irq_status              (irq_status),
    .eb_fill                 (eb_fill),
    .eb_slip_count           (eb_slip_count),
    .comma_offset            (comma_offset),
    .rx_code_error           (rx_code_error),
    .rx_bfn                  (rx_bfn),
    .rx_hfn                  (rx_hfn),
    .frozen_valid            (frozen_valid),
    .frozen_hfn              (frozen_hfn),
    .hdlc_tx_free_words      (hdlc_tx_free_words),
    .hdlc_tx_frames_waiting  (hdlc_tx_frames_waiting),
    .hdlc_tx_busy            (hdlc_tx_busy),
    .hdlc_rx_frame_available (hdlc_rx_frame_available),
    .hdlc_rx_start_word      (hdlc_rx_start_word),
    .hdlc_rx_length          (hdlc_rx_length),
    .hdlc_count_received     (hdlc_count_received),
    .hdlc_count_fcs_errors   (hdlc_count_fcs_errors),
    .hdlc_count_aborts       (hdlc_count_aborts),
    .hdlc_count_dropped      (hdlc_count_dropped),
    .count_rmii_rx           (count_rmii_rx),
    .count_rmii_drop         (count_rmii_drop),
    .count_link_rx           (count_link_rx),
    .count_link_drop         (count_link_drop),
    .count_rmii_tx           (count_rmii_tx),
    .count_link_tx           (count_link_tx),
    .bus_write               (bus_write),
    .bus_address             (bus_address),
    .bus_write_data          (bus_write_data),
    .hdlc_req                (hdlc_req),
    .hdlc_ack                (hdlc_ack),
    .hdlc_read_data          (hdlc_read_data),
    .cw_req                  (cw_req),
    .cw_ack                  (cw_ack),
    .cw_read_data            (cw_read_data)
  );

  // Interrupt sources
  assign irq_event = {
    rx_code_error,
    ul_error,
    rmii_drop_event | link_drop_event,
    irq_hdlc_rx_error,
    irq_hdlc_tx_done,
    irq_hdlc_rx_frame,
    eb_slip,
    irq_sync_lost,
    irq_reset_request,
    irq_sdi,
    irq_rai,
    irq_lof,
    irq_los,
    state_change
  };

  irq_ctrl u_irq_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_host_n),
    .irq_event         (irq_event),
    .irq_enable        (irq_enable),
    .status_clear      (irq_clear),
    .status_clear_mask (irq_clear_mask),
    .irq_status        (irq_status),
    .spi_irq_n         (spi_irq_n)
  );

  // Receive link
  rx_elastic_buffer u_rx_elastic_buffer (
    .rx_clk        (clk_rx),
    .rx_rst_n      (rst_rx_n),
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .rx_data       (phy_rx_data),
    .tick_10ms     (tick_10ms),
    .cdr_lock      (cdr_lock),
    .rate_sel      (rate_sel),
    .tick_arm      (tick_arm),
    .eb_code       (eb_code),
    .eb_code_valid (eb_code_valid),
    .eb_running    (eb_running),
    .rate_wide     (rate_wide),
    .eb_fill       (eb_fill),
    .eb_slip       (eb_slip),
    .eb_slip_count (eb_slip_count)
  );

  rx_comma_align u_rx_comma_align (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .eb_code       (eb_code),
    .eb_code_valid (eb_code_valid),
    .rx_hf_sync    (rx_hf_sync),
    .align_code    (align_code),
    .align_valid   (align_valid),
    .rx_comma      (rx_comma),
    .comma_offset  (comma_offset)
  );

  dec_8b10b u_dec_8b10b (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .align_code  (align_code),
    .align_valid (align_valid),
    .dec_data    (dec_data),
    .dec_k       (),
    .dec_error   (dec_error)
  );

  rx_framer u_rx_framer (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .rate_wide     (rate_wide),
    .eb_running    (eb_running),
    .align_valid   (align_valid),
    .rx_comma      (rx_comma),
    .dec_data      (dec_data),
    .dec_error     (dec_error),
    .rx_word_valid (rx_word_valid),
    .rx_word       (rx_word),
    .rx_word_index (rx_word_index),
    .rx_bf_index   (rx_bf_index),
    .rx_hf_start   (rx_hf_start),
    .rx_hf_sync    (rx_hf_sync),
    .rx_hfn        (rx_hfn),
    .rx_bfn        (rx_bfn),
    .rx_code_error (rx_code_error),
    .tick_arm      (tick_arm)
  );

  // Transmit link
  tx_framer u_tx_framer (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .rate_wide         (rate_wide),
    .rx_comma          (rx_comma),
    .rx_hf_sync        (rx_hf_sync),
    .tx_bf_start       (tx_bf_start),
    .tx_next_x         (tx_next_x),
    .tx_cw_next        (tx_cw_next),
    .ul_word_available (ul_word_available),
    .ul_word           (ul_word),
    .ul_word_first     (ul_word_first),
    .ul_pop            (ul_pop),
    .ul_slot           (ul_slot),
    .ul_slot_first     (ul_slot_first),
    .tx_byte           (tx_byte),
    .tx_k              (tx_k),
    .tx_byte_valid     (tx_byte_valid),
    .tx_clk_enable     (tx_clk_enable)
  );

  enc_8b10b u_enc_8b10b (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .tx_byte       (tx_byte),
    .tx_k          (tx_k),
    .tx_byte_valid (tx_byte_valid),
    .tx_data       (phy_tx_data)
  );

  // IQ buses
  iq_downlink u_iq_downlink (
    .clk           (clk_core),
    .rst_host_n    (rst_host_n),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .rx_word       (rx_word),
    .rx_word_index (rx_word_index),
    .rx_hf_start   (rx_hf_start),
    .rx_hf_sync    (rx_hf_sync),
    .rx_code_error (rx_code_error),
    .burst_mute    (dl_burst_mute),
    .dl_iq_data    (dl_iq_data),
    .dl_iq_valid   (dl_iq_valid),
    .dl_iq_frame   (dl_iq_frame),
    .dl_iq_clk     (dl_iq_clk)
  );

  iq_uplink u_iq_uplink (
    .ul_iq_clk         (clk_ul),
    .ul_rst_n          (rst_ul_n),
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .ul_iq_data        (ul_iq_data),
    .ul_iq_valid       (ul_iq_valid),
    .ul_iq_frame       (ul_iq_frame),
    .ul_word_available (ul_word_available),
    .ul_word           (ul_word),
    .ul_word_first     (ul_word_first),
    .ul_pop            (ul_pop),
    .ul_slot           (ul_slot),
    .ul_slot_first     (ul_slot_first),
    .ul_error          (ul_error)
  );

  // Control words, L1 and startup
  cw_engine u_cw_engine (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .rx_word_valid      (rx_word_valid),
    .rx_word            (rx_word),
    .rx_word_index      (rx_word_index),
    .rx_bf_index        (rx_bf_index),
    .rx_hf_sync         (rx_hf_sync),
    .rx_hfn             (rx_hfn),
    .rx_bfn             (rx_bfn),
    .tx_bf_start        (tx_bf_start),
    .tx_next_x          (tx_next_x),
    .tx_cw_next         (tx_cw_next),
    .cm_active_hdlc     (cm_active_hdlc),
    .cm_active_eth      (cm_active_eth),
    .cm_pointer         (agreed_pointer),
    .tx_version         (tx_version),
    .tx_hdlc_rate       (tx_hdlc_rate),
    .tx_pointer         (tx_pointer),
    .tx_l1_bits         (tx_l1_bits),
    .hdlc_rx_valid      (hdlc_rx_valid),
    .hdlc_rx_bits       (hdlc_rx_bits),
    .eth_rx_valid       (eth_rx_valid),
    .eth_rx_bits        (eth_rx_bits),
    .hdlc_tx_bits       (hdlc_tx_bits),
    .hdlc_tx_take       (hdlc_tx_take),
    .eth_tx_bits        (eth_tx_bits),
    .eth_tx_take        (eth_tx_take),
    .rx_version_valid   (rx_version_valid),
    .rx_version         (rx_version),
    .rx_hdlc_rate       (rx_hdlc_rate),
    .rx_l1_valid        (rx_l1_valid),
    .rx_l1_inband       (rx_l1_inband),
    .rx_pointer         (rx_pointer),
    .freeze             (freeze),
    .frozen_valid       (frozen_valid),
    .frozen_hfn         (frozen_hfn),
    .host_req           (cw_req),
    .host_write         (bus_write),
    .host_address       (bus_address[8:0]),
    .host_write_data    (bus_write_data),
    .host_ack           (cw_ack),
    .host_read_data     (cw_read_data),
    .rx_ram_enable      (cw_rx_ram_enable),
    .rx_ram_write       (cw_rx_ram_write),
    .rx_ram_address     (cw_rx_ram_address),
    .rx_ram_write_data  (cw_rx_ram_write_data),
    .rx_ram_read_data   (cw_rx_ram_read_data),
    .tx_ram_enable      (cw_tx_ram_enable),
    .tx_ram_write       (cw_tx_ram_write),
    .tx_ram_address     (cw_tx_ram_address),
    .tx_ram_write_data  (cw_tx_ram_write_data),
    .tx_ram_read_data   (cw_tx_ram_read_data)
  );

  l1_alarms u_l1_alarms (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .rx_los            (phy_rx_los),
    .rx_enable         (phy_rx_enable),
    .rx_hf_sync        (rx_hf_sync),
    .rx_hf_start       (rx_hf_start),
    .rx_code_error     (rx_code_error),
    .rx_l1_valid       (rx_l1_valid),
    .rx_l1_inband      (rx_l1_inband),
    .send_reset        (send_reset),
    .send_sdi          (send_sdi),
    .alarm_mask        (alarm_mask),
    .rx_los_sync       (rx_los_sync),
    .los               (los),
    .lof               (lof),
    .received_l1       (received_l1),
    .tx_l1_bits        (tx_l1_bits),
    .alarm             (alarm),
    .burst_mute        (dl_burst_mute),
    .irq_los           (irq_los),
    .irq_lof           (irq_lof),
    .irq_rai           (irq_rai),
    .irq_sdi           (irq_sdi),
    .irq_reset_request (irq_reset_request),
    .irq_sync_lost     (irq_sync_lost)
  );

  startup_fsm u_startup_fsm (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .link_enable       (link_enable),
    .rate_auto         (rate_auto),
    .rate_start        (rate_start),
    .passive           (passive),
    .eth_enable        (eth_enable),
    .hdlc_enable       (hdlc_enable),
    .offered_version   (offered_version),
    .offered_hdlc_rate (offered_hdlc_rate),
    .offered_pointer   (offered_pointer),
    .rx_hf_sync        (rx_hf_sync),
    .rx_hf_start       (rx_hf_start),
    .los               (los),
    .rx_version_valid  (rx_version_valid),
    .rx_version        (rx_version),
    .rx_hdlc_rate      (rx_hdlc_rate),
    .rx_pointer        (rx_pointer),
    .state             (link_state),
    .state_change      (state_change),
    .rate_sel          (rate_sel),
    .tx_enable         (phy_tx_enable),
    .rx_enable         (phy_rx_enable),
    .cm_active_hdlc    (cm_active_hdlc),
    .cm_active_eth     (cm_active_eth),
    .agreed_version    (agreed_version),
    .agreed_hdlc_rate  (agreed_hdlc_rate),
    .agreed_pointer    (agreed_pointer),
    .agreed_valid      (agreed_valid),
    .tx_version        (tx_version),
    .tx_hdlc_rate      (tx_hdlc_rate),
    .tx_pointer        (tx_pointer)
  );

  assign phy_rate_sel = rate_sel;

  // HDLC
  hdlc_rx u_hdlc_rx (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .rate_wide     (rate_wide),
    .cm_active     (cm_active_hdlc),
    .hdlc_rx_valid (hdlc_rx_valid),
    .hdlc_rx_bits  (hdlc_rx_bits),
    .data_valid    (hdlc_rx_data_valid),
    .data          (hdlc_rx_data),
    .frame_done    (hdlc_rx_frame_done),
    .frame_discard (hdlc_rx_frame_discard),
    .fcs_error     (hdlc_rx_fcs_error),
    .abort_seen    (hdlc_rx_abort)
  );

  hdlc_tx u_hdlc_tx (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rate_wide    (rate_wide),
    .cm_active    (cm_active_hdlc),
    .hdlc_tx_bits (hdlc_tx_bits),
    .hdlc_tx_take (hdlc_tx_take),
    .data_valid   (hdlc_tx_data_valid),
    .data         (hdlc_tx_data),
    .data_last    (hdlc_tx_data_last),
    .data_take    (hdlc_tx_data_take),
    .frame_sent   (hdlc_tx_frame_sent),
    .sending      (hdlc_tx_sending)
  );

  hdlc_queue u_hdlc_queue (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .cm_active          (cm_active_hdlc),
    .rx_data_valid      (hdlc_rx_data_valid),
    .rx_data            (hdlc_rx_data),
    .rx_frame_done      (hdlc_rx_frame_done),
    .rx_frame_discard   (hdlc_rx_frame_discard),
    .rx_fcs_error       (hdlc_rx_fcs_error),
    .rx_abort           (hdlc_rx_abort),
    .tx_data_valid      (hdlc_tx_data_valid),
    .tx_data            (hdlc_tx_data),
    .tx_data_last       (hdlc_tx_data_last),
    .tx_data_take       (hdlc_tx_data_take),
    .tx_frame_sent      (hdlc_tx_frame_sent),
    .tx_sending         (hdlc_tx_sending),
    .host_req           (hdlc_req),
    .host_write         (bus_write),
    .host_address       (bus_address),
    .host_write_data    (bus_write_data),
    .host_ack           (hdlc_ack),
    .host_read_data     (hdlc_read_data),
    .counters_clear     (hdlc_counters_clear),
    .tx_free_words      (hdlc_tx_free_words),
    .tx_frames_waiting  (hdlc_tx_frames_waiting),
    .tx_busy            (hdlc_tx_busy),
    .rx_frame_available (hdlc_rx_frame_available),
    .rx_start_word      (hdlc_rx_start_word),
    .rx_length          (hdlc_rx_length),
    .count_received     (hdlc_count_received),
    .count_fcs_errors   (hdlc_count_fcs_errors),
    .count_aborts       (hdlc_count_aborts),
    .count_dropped      (hdlc_count_dropped),
    .irq_rx_frame       (irq_hdlc_rx_frame),
    .irq_tx_done        (irq_hdlc_tx_done),
    .irq_rx_error       (irq_hdlc_rx_error),
    .tx_ram_enable      (hdlc_tx_ram_enable),
    .tx_ram_write       (hdlc_tx_ram_write),
    .tx_ram_address     (hdlc_tx_ram_address),
    .tx_ram_write_data  (hdlc_tx_ram_write_data),
    .tx_ram_read_data   (hdlc_tx_ram_read_data),
    .rx_ram_enable      (hdlc_rx_ram_enable),
    .rx_ram_write       (hdlc_rx_ram_write),
    .rx_ram_address     (hdlc_rx_ram_address),
    .rx_ram_write_data  (hdlc_rx_ram_write_data),
    .rx_ram_read_data   (hdlc_rx_ram_read_data)
  );

  // Ethernet, RMII side
  rmii_mac u_rmii_mac (
    .clk              (clk_rmii),
    .rst_n            (rst_eth_rmii_n),
    .core_clk         (clk_core),
    .core_rst_n       (rst_eth_core_n),
    .scan_en          (scan_en),
    .rmii_crs_dv      (rmii_crs_dv),
    .rmii_rxd         (rmii_rxd),
    .rmii_tx_en       (rmii_tx_en),
    .rmii_txd         (rmii_txd),
    .rx_write_data    (rmii_write_data),
    .rx_write_good    (rmii_write_good),
    .rx_write_length  (rmii_write_length),
    .q0_write_word    (eth_write_word[0]),
    .q0_write_end     (eth_write_end[0]),
    .q0_write_stored  (eth_write_stored[0]),
    .q0_write_dropped (eth_write_dropped[0]),
    .q1_write_word    (eth_write_word[1]),
    .q1_write_end     (eth_write_end[1]),
    .q1_write_stored  (eth_write_stored[1]),
    .q1_write_dropped (eth_write_dropped[1]),
    .q2_read_ready    (eth_read_ready[2]),
    .q2_read_length   (eth_read_length[2]),
    .q2_read_request  (eth_read_request[2]),
    .q2_read_valid    (eth_read_valid[2]),
    .q2_read_data     (eth_read_data[2]),
    .q2_read_release  (eth_read_release[2]),
    .q3_read_ready    (eth_read_ready[3]),
    .q3_read_length   (eth_read_length[3]),
    .q3_read_request  (eth_read_request[3]),
    .q3_read_valid    (eth_read_valid[3]),
    .q3_read_data     (eth_read_data[3]),
    .q3_read_release  (eth_read_release[3]),
    .clear_rmii_rx    (clear_rmii_rx),
    .clear_rmii_drop  (clear_rmii_drop),
    .clear_tx         (clear_tx),
    .count_rmii_rx    (count_rmii_rx),
    .count_rmii_drop  (count_rmii_drop),
    .count_rmii_tx    (count_rmii_tx),
    .drop_event       (rmii_drop_event)
  );

  // Ethernet, link side
  eth_link_rx u_eth_link_rx (
    .clk              (clk_core),
    .rst_n            (rst_eth_core_n),
    .scan_en          (scan_en),
    .eth_rx_valid     (eth_rx_valid),
    .eth_rx_bits      (eth_rx_bits),
    .rate_wide        (rate_wide),
    .write_data       (link_write_data),
    .write_good       (link_write_good),
    .write_length     (link_write_length),
    .q2_write_word    (eth_write_word[2]),
    .q2_write_end     (eth_write_end[2]),
    .q2_write_stored  (eth_write_stored[2]),
    .q2_write_dropped (eth_write_dropped[2]),
    .q3_write_word    (eth_write_word[3]),
    .q3_write_end     (eth_write_end[3]),
    .q3_write_stored  (eth_write_stored[3]),
    .q3_write_dropped (eth_write_dropped[3]),
    .clear_link_rx    (clear_link_rx),
    .clear_link_drop  (clear_link_drop),
    .count_link_rx    (count_link_rx),
    .count_link_drop  (count_link_drop),
    .drop_event       (link_drop_event)
  );

  eth_link_tx u_eth_link_tx (
    .clk             (clk_core),
    .rst_n           (rst_eth_core_n),
    .scan_en         (scan_en),
    .cm_active_eth   (cm_active_eth),
    .rate_wide       (rate_wide),
    .eth_tx_take     (eth_tx_take),
    .eth_tx_bits     (eth_tx_bits),
    .q0_read_ready   (eth_read_ready[0]),
    .q0_read_length  (eth_read_length[0]),
    .q0_read_request (eth_read_request[0]),
    .q0_read_valid   (eth_read_valid[0]),
    .q0_read_data    (eth_read_data[0]),
    .q0_read_release (eth_read_release[0]),
    .q1_read_ready   (eth_read_ready[1]),
    .q1_read_length  (eth_read_length[1]),
    .q1_read_request (eth_read_request[1]),
    .q1_read_valid   (eth_read_valid[1]),
    .q1_read_data    (eth_read_data[1]),
    .q1_read_release (eth_read_release[1]),
    .clear_tx        (clear_tx),
    .count_link_tx   (count_link_tx)
  );

  // Ethernet queues
  eth_queue #(
    .DESC_DEPTH  (ETH_DESC_DEPTH),
    .RMII_WRITES (1'b1)
  ) u_eth_q0 (
    .a_clk            (clk_rmii),
    .a_rst_n          (rst_eth_rmii_n),
    .b_clk            (clk_core),
    .b_rst_n          (rst_eth_core_n),
    .scan_en          (scan_en),
    .write_word       (eth_write_word[0]),
    .write_data       (rmii_write_data),
    .write_end        (eth_write_end[0]),
    .write_good       (rmii_write_good),
    .write_length     (rmii_write_length),
    .write_stored     (eth_write_stored[0]),
    .write_dropped    (eth_write_dropped[0]),
    .read_ready       (eth_read_ready[0]),
    .read_length      (eth_read_length[0]),
    .read_request     (eth_read_request[0]),
    .read_valid       (eth_read_valid[0]),
    .read_data        (eth_read_data[0]),
    .read_release     (eth_read_release[0]),
    .a_ram_enable     (eth_a_ram_enable[0]),
    .a_ram_write      (eth_a_ram_write[0]),
    .a_ram_address    (eth_a_ram_address[0]),
    .a_ram_write_data (eth_a_ram_write_data[0]),
    .a_ram_read_data  (eth_a_ram_read_data[0]),
    .b_ram_enable     (eth_b_ram_enable[0]),
    .b_ram_write      (eth_b_ram_write[0]),
    .b_ram_address    (eth_b_ram_address[0]),
    .b_ram_write_data (eth_b_ram_write_data[0]),
    .b_ram_read_data  (eth_b_ram_read_data[0])
  );

  eth_queue #(
    .DESC_DEPTH  (ETH_DESC_DEPTH),
    .RMII_WRITES (1'b1)
  ) u_eth_q1 (
    .a_clk            (clk_rmii),
    .a_rst_n          (rst_eth_rmii_n),
    .b_clk            (clk_core),
    .b_rst_n          (rst_eth_core_n),
    .scan_en          (scan_en),
    .write_word       (eth_write_word[1]),
    .write_data       (rmii_write_data),
    .write_end        (eth_write_end[1]),
    .write_good       (rmii_write_good),
    .write_length     (rmii_write_length),
    .write_stored     (eth_write_stored[1]),
    .write_dropped    (eth_write_dropped[1]),
    .read_ready       (eth_read_ready[1]),
    .read_length      (eth_read_length[1]),
    .read_request     (eth_read_request[1]),
    .read_valid       (eth_read_valid[1]),
    .read_data        (eth_read_data[1]),
    .read_release     (eth_read_release[1]),
    .a_ram_enable     (eth_a_ram_enable[1]),
    .a_ram_write      (eth_a_ram_write[1]),
    .a_ram_address    (eth_a_ram_address[1]),
    .a_ram_write_data (eth_a_ram_write_data[1]),
    .a_ram_read_data  (eth_a_ram_read_data[1]),
    .b_ram_enable     (eth_b_ram_enable[1]),
    .b_ram_write      (eth_b_ram_write[1]),
    .b_ram_address    (eth_b_ram_address[1]),
    .b_ram_write_data (eth_b_ram_write_data[1]),
    .b_ram_read_data  (eth_b_ram_read_data[1])
  );

  eth_queue #(
    .DESC_DEPTH  (ETH_DESC_DEPTH),
    .RMII_WRITES (1'b0)
  ) u_eth_q2 (
    .a_clk            (clk_rmii),
    .a_rst_n          (rst_eth_rmii_n),
    .b_clk            (clk_core),
    .b_rst_n          (rst_eth_core_n),
    .scan_en          (scan_en),
    .write_word       (eth_write_word[2]),
    .write_data       (link_write_data),
    .write_end        (eth_write_end[2]),
    .write_good       (link_write_good),
    .write_length     (link_write_length),
    .write_stored     (eth_write_stored[2]),
    .write_dropped    (eth_write_dropped[2]),
    .read_ready       (eth_read_ready[2]),
    .read_length      (eth_read_length[2]),
    .read_request     (eth_read_request[2]),
    .read_valid       (eth_read_valid[2]),
    .read_data        (eth_read_data[2]),
    .read_release     (eth_read_release[2]),
    .a_ram_enable     (eth_a_ram_enable[2]),
    .a_ram_write      (eth_a_ram_write[2]),
    .a_ram_address    (eth_a_ram_address[2]),
    .a_ram_write_data (eth_a_ram_write_data[2]),
    .a_ram_read_data  (eth_a_ram_read_data[2]),
    .b_ram_enable     (eth_b_ram_enable[2]),
    .b_ram_write      (eth_b_ram_write[2]),
    .b_ram_address    (eth_b_ram_address[2]),
    .b_ram_write_data (eth_b_ram_write_data[2]),
    .b_ram_read_data  (eth_b_ram_read_data[2])
  );

  eth_queue #(
    .DESC_DEPTH  (ETH_DESC_DEPTH),
    .RMII_WRITES (1'b0)
  ) u_eth_q3 (
    .a_clk            (clk_rmii),
    .a_rst_n          (rst_eth_rmii_n),
    .b_clk            (clk_core),
    .b_rst_n          (rst_eth_core_n),
    .scan_en          (scan_en),
    .write_word       (eth_write_word[3]),
    .write_data       (link_write_data),
    .write_end        (eth_write_end[3]),
    .write_good       (link_write_good),
    .write_length     (link_write_length),
    .write_stored     (eth_write_stored[3]),
    .write_dropped    (eth_write_dropped[3]),
    .read_ready       (eth_read_ready[3]),
    .read_length      (eth_read_length[3]),
    .read_request     (eth_read_request[3]),
    .read_valid       (eth_read_valid[3]),
    .read_data        (eth_read_data[3]),
    .read_release     (eth_read_release[3]),
    .a_ram_enable     (eth_a_ram_enable[3]),
    .a_ram_write      (eth_a_ram_write[3]),
    .a_ram_address    (eth_a_ram_address[3]),
    .a_ram_write_data (eth_a_ram_write_data[3]),
    .a_ram_read_data  (eth_a_ram_read_data[3]),
    .b_ram_enable     (eth_b_ram_enable[3]),
    .b_ram_write      (eth_b_ram_write[3]),
    .b_ram_address    (eth_b_ram_address[3]),
    .b_ram_write_data (eth_b_ram_write_data[3]),
    .b_ram_read_data  (eth_b_ram_read_data[3])
  );

  // SRAMs
  sram_1p_512x16 u_cw_rx_ram (
    .clk        (clk_core),
    .enable     (cw_rx_ram_enable),
    .write      (cw_rx_ram_write),
    .address    (cw_rx_ram_address),
    .write_data (cw_rx_ram_write_data),
    .read_data  (cw_rx_ram_read_data)
  );

  sram_1p_256x16 u_cw_tx_ram (
    .clk        (clk_core),
    .enable     (cw_tx_ram_enable),
    .write      (cw_tx_ram_write),
    .address    (cw_tx_ram_address),
    .write_data (cw_tx_ram_write_data),
    .read_data  (cw_tx_ram_read_data)
  );

  sram_1p_256x32 u_hdlc_tx_ram (
    .clk        (clk_core),
    .enable     (hdlc_tx_ram_enable),
    .write      (hdlc_tx_ram_write),
    .address    (hdlc_tx_ram_address),
    .write_data (hdlc_tx_ram_write_data),
    .read_data  (hdlc_tx_ram_read_data)
  );

  sram_1p_256x32 u_hdlc_rx_ram (
    .clk        (clk_core),
    .enable     (hdlc_rx_ram_enable),
    .write      (hdlc_rx_ram_write),
    .address    (hdlc_rx_ram_address),
    .write_data (hdlc_rx_ram_write_data),
    .read_data  (hdlc_rx_ram_read_data)
  );

  sram_2p_512x32 u_eth_q0_ram (
    .a_clk        (clk_rmii),
    .a_enable     (eth_a_ram_enable[0]),
    .a_write      (eth_a_ram_write[0]),
    .a_address    (eth_a_ram_address[0]),
    .a_write_data (eth_a_ram_write_data[0]),
    .a_read_data  (eth_a_ram_read_data[0]),
    .b_clk        (clk_core),
    .b_enable     (eth_b_ram_enable[0]),
    .b_write      (eth_b_ram_write[0]),
    .b_address    (eth_b_ram_address[0]),
    .b_write_data (eth_b_ram_write_data[0]),
    .b_read_data  (eth_b_ram_read_data[0])
  );

  sram_2p_512x32 u_eth_q1_ram (
    .a_clk        (clk_rmii),
    .a_enable     (eth_a_ram_enable[1]),
    .a_write      (eth_a_ram_write[1]),
    .a_address    (eth_a_ram_address[1]),
    .a_write_data (eth_a_ram_write_data[1]),
    .a_read_data  (eth_a_ram_read_data[1]),
    .b_clk        (clk_core),
    .b_enable     (eth_b_ram_enable[1]),
    .b_write      (eth_b_ram_write[1]),
    .b_address    (eth_b_ram_address[1]),
    .b_write_data (eth_b_ram_write_data[1]),
    .b_read_data  (eth_b_ram_read_data[1])
  );

  sram_2p_512x32 u_eth_q2_ram (
    .a_clk        (clk_rmii),
    .a_enable     (eth_a_ram_enable[2]),
    .a_write      (eth_a_ram_write[2]),
    .a_address    (eth_a_ram_address[2]),
    .a_write_data (eth_a_ram_write_data[2]),
    .a_read_data  (eth_a_ram_read_data[2]),
    .b_clk        (clk_core),
    .b_enable     (eth_b_ram_enable[2]),
    .b_write      (eth_b_ram_write[2]),
    .b_address    (eth_b_ram_address[2]),
    .b_write_data (eth_b_ram_write_data[2]),
    .b_read_data  (eth_b_ram_read_data[2])
  );

  sram_2p_512x32 u_eth_q3_ram (
    .a_clk        (clk_rmii),
    .a_enable     (eth_a_ram_enable[3]),
    .a_write      (eth_a_ram_write[3]),
    .a_address    (eth_a_ram_address[3]),
    .a_write_data (eth_a_ram_write_data[3]),
    .a_read_data  (eth_a_ram_read_data[3]),
    .b_clk        (clk_core),
    .b_enable     (eth_b_ram_enable[3]),
    .b_write      (eth_b_ram_write[3]),
    .b_address    (eth_b_ram_address[3]),
    .b_write_data (eth_b_ram_write_data[3]),
    .b_read_data  (eth_b_ram_read_data[3])
  );

endmodule
