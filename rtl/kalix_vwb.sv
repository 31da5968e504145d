// Versioned tile-store buffer: eight banks around the store, probe and drain crossbar.
module kalix_vwb
  import vwb_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                       clk,
  input  logic                       rst_n,

  // WEST: TILE STORES AND REPLAY
  input  logic                       st_valid,
  output logic                       st_ready,
  input  logic [LINE_ADDR_W-1:0]     st_addr,
  input  logic [EPOCH_W-1:0]         st_epoch,
  input  logic [LINE_W-1:0]          st_data,
  output logic                       rp_valid,
  input  logic                       rp_ready,
  output logic [EPOCH_W-1:0]         rp_epoch,

  // SOUTH: LOAD PROBES
  input  logic                       pr0_valid,
  input  logic [PROBE_ADDR_W-1:0]    pr0_addr,
  input  logic [EPOCH_W-1:0]         pr0_epoch,
  output logic [1:0]                 pr0_status,
  output logic [CHUNK_W-1:0]         pr0_data,
  input  logic                       pr1_valid,
  input  logic [PROBE_ADDR_W-1:0]    pr1_addr,
  input  logic [EPOCH_W-1:0]         pr1_epoch,
  output logic [1:0]                 pr1_status,
  output logic [CHUNK_W-1:0]         pr1_data,

  // SOUTH: STORE CHECK AND EPOCH COMMIT
  input  logic                       sc_valid,
  output logic                       sc_ready,
  input  logic [LINE_ADDR_W-1:0]     sc_addr,
  input  logic [EPOCH_W-1:0]         sc_epoch,
  output logic                       sc_conflict,
  output logic                       sc_wait,
  input  logic                       ec_valid,
  output logic                       ec_ready,
  input  logic [EPOCH_W-1:0]         ec_epoch,

  // EAST: DRAIN TO L2
  output logic                       dr_valid,
  input  logic                       dr_ready,
  output logic [LINE_ADDR_W-1:0]     dr_addr,
  output logic [LINE_W-1:0]          dr_data,

  // NORTH: REGISTER RING
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       ring_in_valid,
  input  logic [7:0]                 ring_in_data,
  output logic                       ring_out_valid,
  output logic [7:0]                 ring_out_data,

  // NORTH: SCAN
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // RESET
  logic                              reset_request;
  logic                              logic_reset;
  logic                              ports_open;
  logic                              ports_closed;
  logic                              gate_force;
  logic                              ring_reset_request;
  logic [BANKS-1:0]                  bank_rst_n;
  logic [BANKS-1:0]                  bank_reset_done;

  vwb_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n_async   (rst_n),
    .reset_request (reset_request)
  );

  vwb_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .reset_request   (reset_request),
    .bank_reset_done (bank_reset_done),
    .logic_reset     (logic_reset),
    .bank_rst_n      (bank_rst_n),
    .ports_open      (ports_open),
    .gate_force      (gate_force)
  );

  assign ports_closed = reset_request || !ports_open;

  vwb_reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .rst_n_async   (ring_rst_n),
    .reset_request (ring_reset_request)
  );

  // BANK SIGNALS
  logic [BANKS-1:0]                  bank_clk;
  logic [BANKS-1:0]                  bank_st_valid;
  logic [TAG_W-1:0]                  bus_tag;
  logic [SEQ_W-1:0]                  bus_seq;
  logic [LINE_W-1:0]                 bus_data;
  logic [BANKS-1:0]                  bank_st_credit;
  logic [BANKS-1:0]                  bank_st_free;
  logic [BANKS-1:0]                  bank_pr_valid;
  logic [BANKS-1:0][TAG_W-1:0]       bank_pr_tag;
  logic [BANKS-1:0][1:0]             bank_pr_chunk;
  logic [BANKS-1:0][SEQ_W-1:0]       bank_pr_seq;
  logic [BANKS-1:0][1:0]             bank_pr_status;
  logic [BANKS-1:0][CHUNK_W-1:0]     bank_pr_data;
  logic [BANKS-1:0]                  bank_sc_valid;
  logic [BANKS-1:0]                  bank_sc_conflict;
  logic [BANKS-1:0]                  bank_sc_wait;
  logic                              ep_commit_valid;
  logic [SEQ_W-1:0]                  ep_commit_seq;
  logic                              ep_rollback_valid;
  logic [SEQ_W-1:0]                  ep_rollback_seq;
  logic [BANKS-1:0]                  bank_rollback_done;
  logic [BANKS-1:0]                  bank_dr_valid;
  logic [BANKS-1:0]                  bank_dr_take;
  logic [BANKS-1:0][TAG_W-1:0]       bank_dr_tag;
  logic [BANKS-1:0][LINE_W-1:0]      bank_dr_data;
  logic [BANKS-1:0]                  bank_dr_done;
  logic [BANKS-1:0]                  bank_busy;

  // EPOCH STATE
  logic [SEQ_W-1:0]                  oldest_seq;
  logic [SEQ_W-1:0]                  store_epoch_seq;
  logic                              rollback_active;
  logic [SEQ_W-1:0]                  rollback_seq;
  logic                              rollback_pulse;
  logic [1:0]                        open_count;
  logic                              store_taken;
  logic [SEQ_W-1:0]                  store_seq;
  logic [1:0]                        errors;
  logic [1:0]                        error_clear;

  // INGRESS COMPARE
  logic [2:0]                        lookup_valid;
  logic [2:0][BANK_W-1:0]            lookup_bank;
  logic [2:0][TAG_W-1:0]             lookup_tag;
  logic [2:0][SEQ_W-1:0]             lookup_seq;
  logic [2:0]                        lookup_older;
  logic                              check_younger;

  // EVENTS
  logic                              store_event;
  logic                              drain_event;
  logic [1:0]                        answer_event;
  logic [1:0]                        retry_event;
  logic                              check_event;
  logic                              conflict_event;

  // STORE INGRESS
  vwb_ingress u_ingress (
    .clk             (clk),
    .port_close      (reset_request),
    .logic_reset     (logic_reset),
    .ports_open      (ports_open),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .st_addr         (st_addr),
    .st_epoch        (st_epoch),
    .st_data         (st_data),
    .oldest_seq      (oldest_seq),
    .store_epoch_seq (store_epoch_seq),
    .rollback_active (rollback_active),
    .rollback_pulse  (rollback_pulse),
    .rollback_seq    (rollback_seq),
    .commit_valid    (ep_commit_valid),
    .commit_seq      (ep_commit_seq),
    .store_taken     (store_taken),
    .store_seq       (store_seq),
    .bank_st_valid   (bank_st_valid),
    .bus_tag         (bus_tag),
    .bus_seq         (bus_seq),
    .bus_data        (bus_data),
    .bank_st_credit  (bank_st_credit),
    .bank_st_free    (bank_st_free),
    .lookup_valid    (lookup_valid),
    .lookup_bank     (lookup_bank),
    .lookup_tag      (lookup_tag),
    .lookup_seq      (lookup_seq),
    .lookup_older    (lookup_older),
    .check_younger   (check_younger),
    .store_event     (store_event)
  );

  // PROBE CROSSBAR
  vwb_probe_xbar u_probe_xbar (
    .clk             (clk),
    .logic_reset     (logic_reset),
    .ports_closed    (ports_closed),
    .oldest_seq      (oldest_seq),
    .rollback_active (rollback_active),
    .rollback_seq    (rollback_seq),
    .probe_valid     ({pr1_valid, pr0_valid}),
    .probe_addr      ({pr1_addr, pr0_addr}),
    .probe_epoch     ({pr1_epoch, pr0_epoch}),
    .probe_status    ({pr1_status, pr0_status}),
    .probe_data      ({pr1_data, pr0_data}),
    .lookup_valid    (lookup_valid[1:0]),
    .lookup_bank     (lookup_bank[1:0]),
    .lookup_tag      (lookup_tag[1:0]),
    .lookup_seq      (lookup_seq[1:0]),
    .ingress_wait    (lookup_older[1:0]),
    .bank_pr_valid   (bank_pr_valid),
    .bank_pr_tag     (bank_pr_tag),
    .bank_pr_chunk   (bank_pr_chunk),
    .bank_pr_seq     (bank_pr_seq),
    .bank_pr_status  (bank_pr_status),
    .bank_pr_data    (bank_pr_data),
    .answer_event    (answer_event),
    .retry_event     (retry_event)
  );

  // EPOCH MANAGER
  vwb_epoch_mgr u_epoch_mgr (
    .clk                (clk),
    .port_close         (reset_request),
    .logic_reset        (logic_reset),
    .ports_open         (ports_open),
    .sc_valid           (sc_valid),
    .sc_ready           (sc_ready),
    .sc_addr            (sc_addr),
    .sc_epoch           (sc_epoch),
    .sc_conflict        (sc_conflict),
    .sc_wait            (sc_wait),
    .ec_valid           (ec_valid),
    .ec_ready           (ec_ready),
    .ec_epoch           (ec_epoch),
    .rp_valid           (rp_valid),
    .rp_ready           (rp_ready),
    .rp_epoch           (rp_epoch),
    .store_taken        (store_taken),
    .store_seq          (store_seq),
    .oldest_seq         (oldest_seq),
    .store_epoch_seq    (store_epoch_seq),
    .rollback_active    (rollback_active),
    .rollback_seq       (rollback_seq),
    .rollback_pulse     (rollback_pulse),
    .open_count         (open_count),
    .lookup_valid       (lookup_valid[2]),
    .lookup_bank        (lookup_bank[2]),
    .lookup_tag         (lookup_tag[2]),
    .lookup_seq         (lookup_seq[2]),
    .ingress_conflict   (check_younger),
    .ingress_wait       (lookup_older[2]),
    .bank_sc_valid      (bank_sc_valid),
    .bank_sc_conflict   (bank_sc_conflict),
    .bank_sc_wait       (bank_sc_wait),
    .ep_commit_valid    (ep_commit_valid),
    .ep_commit_seq      (ep_commit_seq),
    .ep_rollback_valid  (ep_rollback_valid),
    .ep_rollback_seq    (ep_rollback_seq),
    .bank_rollback_done (bank_rollback_done),
    .error_clear        (error_clear),
    .errors             (errors),
    .check_event        (check_event),
    .conflict_event     (conflict_event)
  );

  // DRAIN ARBITER
  vwb_drain_arb u_drain_arb (
    .clk           (clk),
    .port_close    (reset_request),
    .logic_reset   (logic_reset),
    .ports_open    (ports_open),
    .bank_dr_valid (bank_dr_valid),
    .bank_dr_tag   (bank_dr_tag),
    .bank_dr_data  (bank_dr_data),
    .bank_dr_take  (bank_dr_take),
    .bank_dr_done  (bank_dr_done),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_addr       (dr_addr),
    .dr_data       (dr_data),
    .drain_event   (drain_event)
  );

  // REGISTER RING
  logic                              ring_req;
  logic [5:0]                        ring_addr;
  logic                              ring_write;
  logic [7:0]                        ring_wdata;
  logic                              ring_ack;
  logic [7:0]                        ring_rdata;
  logic                              ring_error;

  vwb_ring_slave u_ring_slave (
    .ring_clk       (ring_clk),
    .reset_request  (ring_reset_request),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_req       (ring_req),
    .ring_addr      (ring_addr),
    .ring_write     (ring_write),
    .ring_wdata     (ring_wdata),
    .ring_ack       (ring_ack),
    .ring_rdata     (ring_rdata),
    .ring_error     (ring_error)
  );

  vwb_ring_regs u_ring_regs (
    .clk             (clk),
    .logic_reset     (logic_reset),
    .ports_open      (ports_open),
    .ring_req        (ring_req),
    .ring_addr       (ring_addr),
    .ring_write      (ring_write),
    .ring_wdata      (ring_wdata),
    .ring_ack        (ring_ack),
    .ring_rdata      (ring_rdata),
    .ring_error      (ring_error),
    .rollback_active (rollback_active),
    .oldest_epoch    (oldest_seq[EPOCH_W-1:0]),
    .store_epoch     (store_epoch_seq[EPOCH_W-1:0]),
    .open_count      (open_count),
    .errors          (errors),
    .error_clear     (error_clear),
    .store_event     (store_event),
    .drain_event     (drain_event),
    .answer_event    (answer_event),
    .retry_event     (retry_event),
    .check_event     (check_event),
    .conflict_event  (conflict_event)
  );

  // BANK CLOCK GATES
  logic                              epoch_broadcast;

  assign epoch_broadcast = ep_commit_valid || ep_rollback_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_gate
    vwb_bank_gate u_gate (
      .clk         (clk),
      .logic_reset (logic_reset),
      .test_mode   (test_mode),
      .transfer    (bank_st_valid[bank] || bank_pr_valid[bank] || bank_sc_valid[bank]
                    || bank_dr_take[bank] || bank_dr_done[bank]),
      .epoch       (epoch_broadcast),
      .bank_busy   (bank_busy[bank]),
      .bank_pulse  (bank_st_credit[bank] || bank_st_free[bank] || bank_rollback_done[bank]
                    || bank_pr_status[bank] != ST_MISS || bank_sc_conflict[bank] || bank_sc_wait[bank]),
      .force_on    (gate_force),
      .gated_clk   (bank_clk[bank])
    );
  end

  // SCAN
  // The flow inserts the top's own chains; their outputs are tied here.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // BANKS

  vwb_bank u_bank0 (
    .clk               (bank_clk[0]),
    .rst_n             (bank_rst_n[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .st_valid          (bank_st_valid[0]),
    .st_tag            (bus_tag),
    .st_seq            (bus_seq),
    .st_data           (bus_data),
    .st_credit         (bank_st_credit[0]),
    .st_free           (bank_st_free[0]),
    .pr_valid          (bank_pr_valid[0]),
    .pr_tag            (bank_pr_tag[0]),
    .pr_chunk          (bank_pr_chunk[0]),
    .pr_seq            (bank_pr_seq[0]),
    .pr_status         (bank_pr_status[0]),
    .pr_data           (bank_pr_data[0]),
    .sc_valid          (bank_sc_valid[0]),
    .sc_tag            (lookup_tag[2]),
    .sc_seq            (lookup_seq[2]),
    .sc_conflict       (bank_sc_conflict[0]),
    .sc_wait           (bank_sc_wait[0]),
    .ep_commit_valid   (ep_commit_valid),
    .ep_commit_seq     (ep_commit_seq),
    .ep_rollback_valid (ep_rollback_valid),
    .ep_rollback_seq   (ep_rollback_seq),
    .ep_rollback_done  (bank_rollback_done[0]),
    .dr_valid          (bank_dr_valid[0]),
    .dr_ready          (bank_dr_take[0]),
    .dr_tag            (bank_dr_tag[0]),
    .dr_data           (bank_dr_data[0]),
    .dr_done           (bank_dr_done[0]),
    .busy              (bank_busy[0]),
    .reset_done        (bank_reset_done[0])
  );

  vwb_bank u_bank1 (
    .clk               (bank_clk[1]),
    .rst_n             (bank_rst_n[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .st_valid          (bank_st_valid[1]),
    .st_tag            (bus_tag),
    .st_seq            (bus_seq),
    .st_data           (bus_data),
    .st_credit         (bank_st_credit[1]),
    .st_free           (bank_st_free[1]),
    .pr_valid          (bank_pr_valid[1]),
    .pr_tag            (bank_pr_tag[1]),
    .pr_chunk          (bank_pr_chunk[1]),
    .pr_seq            (bank_pr_seq[1]),
    .pr_status         (bank_pr_status[1]),
    .pr_data           (bank_pr_data[1]),
    .sc_valid          (bank_sc_valid[1]),
    .sc_tag            (lookup_tag[2]),
    .sc_seq            (lookup_seq[2]),
    .sc_conflict       (bank_sc_conflict[1]),
    .sc_wait           (bank_sc_wait[1]),
    .ep_commit_valid   (ep_commit_valid),
    .ep_commit_seq     (ep_commit_seq),
    .ep_rollback_valid (ep_rollback_valid),
    .ep_rollback_seq   (ep_rollback_seq),
    .ep_rollback_done  (bank_rollback_done[1]),
    .dr_valid          (bank_dr_valid[1]),
    .dr_ready          (bank_dr_take[1]),
    .dr_tag            (bank_dr_tag[1]),
    .dr_data           (bank_dr_data[1]),
    .dr_done           (bank_dr_done[1]),
    .busy              (bank_busy[1]),
    .reset_done        (bank_reset_done[1])
  );

  vwb_bank u_bank2 (
    .clk               (bank_clk[2]),
    .rst_n             (bank_rst_n[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .st_valid          (bank_st_valid[2]),
    .st_tag            (bus_tag),
    .st_seq            (bus_seq),
    .st_data           (bus_data),
    .st_credit         (bank_st_credit[2]),
    .st_free           (bank_st_free[2]),
    .pr_valid          (bank_pr_valid[2]),
    .pr_tag            (bank_pr_tag[2]),
    .pr_chunk          (bank_pr_chunk[2]),
    .pr_seq            (bank_pr_seq[2]),
    .pr_status         (bank_pr_status[2]),
    .pr_data           (bank_pr_data[2]),
    .sc_valid          (bank_sc_valid[2]),
    .sc_tag            (lookup_tag[2]),
    .sc_seq            (lookup_seq[2]),
    .sc_conflict       (bank_sc_conflict[2]),
    .sc_wait           (bank_sc_wait[2]),
    .ep_commit_valid   (ep_commit_valid),
    .ep_commit_seq     (ep_commit_seq),
    .ep_rollback_valid (ep_rollback_valid),
    .ep_rollback_seq   (ep_rollback_seq),
    .ep_rollback_done  (bank_rollback_done[2]),
    .dr_valid          (bank_dr_valid[2]),
    .dr_ready          (bank_dr_take[2]),
    .dr_tag            (bank_dr_tag[2]),
    .dr_data           (bank_dr_data[2]),
    .dr_done           (bank_dr_done[2]),
    .busy              (bank_busy[2]),
    .reset_done        (bank_reset_done[2])
  );

  vwb_bank u_bank3 (
    .clk               (bank_clk[3]),
    .rst_n             (bank_rst_n[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .st_valid          (bank_st_valid[3]),
    .st_tag            (bus_tag),
    .st_seq            (bus_seq),
    .st_data           (bus_data),
    .st_credit         (bank_st_credit[3]),
    .st_free           (bank_st_free[3]),
    .pr_valid          (bank_pr_valid[3]),
    .pr_tag            (bank_pr_tag[3]),
    .pr_chunk          (bank_pr_chunk[3]),
    .pr_seq            (bank_pr_seq[3]),
    .pr_status         (bank_pr_status[3]),
    .pr_data           (bank_pr_data[3]),
    .sc_valid          (bank_sc_valid[3]),
    .sc_tag            (lookup_tag[2]),
    .sc_seq            (lookup_seq[2]),
    .sc_conflict       (bank_sc_conflict[3]),
    .sc_wait           (bank_sc_wait[3]),
    .ep_commit_valid   (ep_commit_valid),
    .ep_commit_seq     (ep_commit_seq),
    .ep_rollback_valid (ep_rollback_valid),
    .ep_rollback_seq   (ep_rollback_seq),
    .ep_rollback_done  (bank_rollback_done[3]),
    .dr_valid          (bank_dr_valid[3]),
    .dr_ready          (bank_dr_take[3]),
    .dr_tag            (bank_dr_tag[3]),
    .dr_data           (bank_dr_data[3]),
    .dr_done           (bank_dr_done[3]),
    .busy              (bank_busy[3]),
    .reset_done        (bank_reset_done[3])
  );

  vwb_bank u_bank4 (
    .clk               (bank_clk[4]),
    .rst_n             (bank_rst_n[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[4*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[4*BANK_CHAINS +: BANK_CHAINS]),
    .st_valid          (bank_st_valid[4]),
    .st_tag            (bus_tag),
    .st_seq            (bus_seq),
    .st_data           (bus_data),
    .st_credit         (bank_st_credit[4]),
    .st_free           (bank_st_free[4]),
    .pr_valid          (bank_pr_valid[4]),
    .pr_tag            (bank_pr_tag[4]),
    .pr_chunk          (bank_pr_chunk[4]),
    .pr_seq            (bank_pr_seq[4]),
    .pr_status         (bank_pr_status[4]),
    .pr_data           (bank_pr_data[4]),
    .sc_valid          (bank_sc_valid[4]),
    .sc_tag            (lookup_tag[2]),
    .sc_seq            (lookup_seq[2]),
    .sc_conflict       (bank_sc_conflict[4]),
    .sc_wait           (bank_sc_wait[4]),
    .ep_commit_valid   (ep_commit_valid),
    .ep_commit_seq     (ep_commit_seq),
    .ep_rollback_valid (ep_rollback_valid),
    .ep_rollback_seq   (ep_rollback_seq),
    .ep_rollback_done  (bank_rollback_done[4]),
    .dr_valid          (bank_dr_valid[4]),
    .dr_ready          (bank_dr_take[4]),
    .dr_tag            (bank_dr_tag[4]),
    .dr_data           (bank_dr_data[4]),
    .dr_done           (bank_dr_done[4]),
    .busy              (bank_busy[4]),
    .reset_done        (bank_reset_done[4])
  );

  vwb_bank u_bank5 (
    .clk               (bank_clk[5]),
    .rst_n             (bank_rst_n[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[5*BANK_CHAINS +: BANK_CHAINS]),
    .st_valid          (bank_st_valid[5]),
    .st_tag            (bus_tag),
    .st_seq            (bus_seq),
    .st_data           (bus_data),
    .st_credit         (bank_st_credit[5]),
    .st_free           (bank_st_free[5]),
    .pr_valid          (bank_pr_valid[5]),
    .pr_tag            (bank_pr_tag[5]),
    .pr_chunk          (bank_pr_chunk[5]),
    .pr_seq            (bank_pr_seq[5]),
    .pr_status         (bank_pr_status[5]),
    .pr_data           (bank_pr_data[5]),
    .sc_valid          (bank_sc_valid[5]),
    .sc_tag            (lookup_tag[2]),
    .sc_seq            (lookup_seq[2]),
    .sc_conflict       (bank_sc_conflict[5]),
    .sc_wait           (bank_sc_wait[5]),
    .ep_commit_valid   (ep_commit_valid),
    .ep_commit_seq     (ep_commit_seq),
    .ep_rollback_valid (ep_rollback_valid),
    .ep_rollback_seq   (ep_rollback_seq),
    .ep_rollback_done  (bank_rollback_done[5]),
    .dr_valid          (bank_dr_valid[5]),
    .dr_ready          (bank_dr_take[5]),
    .dr_tag            (bank_dr_tag[5]),
    .dr_data           (bank_dr_data[5]),
    .dr_done           (bank_dr_done[5]),
    .busy              (bank_busy[5]),
    .reset_done        (bank_reset_done[5])
  );

  vwb_bank u_bank6 (
    .clk               (bank_clk[6]),
    .rst_n             (bank_rst_n[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[6*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[6*BANK_CHAINS +: BANK_CHAINS]),
    .st_valid          (bank_st_valid[6]),
    .st_tag            (bus_tag),
    .st_seq            (bus_seq),
    .st_data           (bus_data),
    .st_credit         (bank_st_credit[6]),
    .st_free           (bank_st_free[6]),
    .pr_valid          (bank_pr_valid[6]),
    .pr_tag            (bank_pr_tag[6]),
    .pr_chunk          (bank_pr_chunk[6]),
    .pr_seq            (bank_pr_seq[6]),
    .pr_status         (bank_pr_status[6]),
    .pr_data           (bank_pr_data[6]),
    .sc_valid          (bank_sc_valid[6]),
    .sc_tag            (lookup_tag[2]),
    .sc_seq            (lookup_seq[2]),
    .sc_conflict       (bank_sc_conflict[6]),
    .sc_wait           (bank_sc_wait[6]),
    .ep_commit_valid   (ep_commit_valid),
    .ep_commit_seq     (ep_commit_seq),
    .ep_rollback_valid (ep_rollback_valid),
    .ep_rollback_seq   (ep_rollback_seq),
    .ep_rollback_done  (bank_rollback_done[6]),
    .dr_valid          (bank_dr_valid[6]),
    .dr_ready          (bank_dr_take[6]),
    .dr_tag            (bank_dr_tag[6]),
    .dr_data           (bank_dr_data[6]),
    .dr_done           (bank_dr_done[6]),
    .busy              (bank_busy[6]),
    .reset_done        (bank_reset_done[6])
  );

  vwb_bank u_bank7 (
    .clk               (bank_clk[7]),
    .rst_n             (bank_rst_n[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out          (scan_out[7*BANK_CHAINS +: BANK_CHAINS]),
    .st_valid          (bank_st_valid[7]),
    .st_tag            (bus_tag),
    .st_seq            (bus_seq),
    .st_data           (bus_data),
    .st_credit         (bank_st_credit[7]),
    .st_free           (bank_st_free[7]),
    .pr_valid          (bank_pr_valid[7]),
    .pr_tag            (bank_pr_tag[7]),
    .pr_chunk          (bank_pr_chunk[7]),
    .pr_seq            (bank_pr_seq[7]),
    .pr_status         (bank_pr_status[7]),
    .pr_data           (bank_pr_data[7]),
    .sc_valid          (bank_sc_valid[7]),
    .sc_tag            (lookup_tag[2]),
    .sc_seq            (lookup_seq[2]),
    .sc_conflict       (bank_sc_conflict[7]),
    .sc_wait           (bank_sc_wait[7]),
    .ep_commit_valid   (ep_commit_valid),
    .ep_commit_seq     (ep_commit_seq),
    .ep_rollback_valid (ep_rollback_valid),
    .ep_rollback_seq   (ep_rollback_seq),
    .ep_rollback_done  (bank_rollback_done[7]),
    .dr_valid          (bank_dr_valid[7]),
    .dr_ready          (bank_dr_take[7]),
    .dr_tag            (bank_dr_tag[7]),
    .dr_data           (bank_dr_data[7]),
    .dr_done           (bank_dr_done[7]),
    .busy              (bank_busy[7]),
    .reset_done        (bank_reset_done[7])
  );

endmodule
