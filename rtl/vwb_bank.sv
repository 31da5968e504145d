// One bank partition: version table, store queue, SRAM port and drain registers.
module vwb_bank
  import vwb_pkg::*;
(
  // CLOCK, RESET AND TEST
  input  logic                       clk,
  input  logic                       rst_n,             // synchronous, from the top's reset pipeline
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [BANK_CHAINS-1:0]     scan_in,
  output logic [BANK_CHAINS-1:0]     scan_out,

  // STORE
  input  logic                       st_valid,
  input  logic [TAG_W-1:0]           st_tag,
  input  logic [SEQ_W-1:0]           st_seq,
  input  logic [LINE_W-1:0]          st_data,
  output logic                       st_credit,         // a queue line was written or squashed
  output logic                       st_free,           // a version entry was freed

  // PROBE
  input  logic                       pr_valid,
  input  logic [TAG_W-1:0]           pr_tag,
  input  logic [1:0]                 pr_chunk,
  input  logic [SEQ_W-1:0]           pr_seq,
  output logic [1:0]                 pr_status,
  output logic [CHUNK_W-1:0]         pr_data,

  // CHECK
  input  logic                       sc_valid,
  input  logic [TAG_W-1:0]           sc_tag,
  input  logic [SEQ_W-1:0]           sc_seq,
  output logic                       sc_conflict,
  output logic                       sc_wait,

  // EPOCHS
  input  logic                       ep_commit_valid,
  input  logic [SEQ_W-1:0]           ep_commit_seq,
  input  logic                       ep_rollback_valid,
  input  logic [SEQ_W-1:0]           ep_rollback_seq,
  output logic                       ep_rollback_done,

  // DRAIN
  output logic                       dr_valid,
  input  logic                       dr_ready,
  output logic [TAG_W-1:0]           dr_tag,
  output logic [LINE_W-1:0]          dr_data,
  input  logic                       dr_done,

  // STATUS
  output logic                       busy,
  output logic                       reset_done
);

  // INPUT REGISTER
  logic                reset_n;                           // rst_n, registered
  logic                st_valid_q;
  logic [TAG_W-1:0]    st_tag_q;
  logic [SEQ_W-1:0]    st_seq_q;
  logic [LINE_W-1:0]   st_data_q;
  logic                pr_valid_q;
  logic [TAG_W-1:0]    pr_tag_q;
  logic [1:0]          pr_chunk_q;
  logic [SEQ_W-1:0]    pr_seq_q;
  logic                sc_valid_q;
  logic [TAG_W-1:0]    sc_tag_q;
  logic [SEQ_W-1:0]    sc_seq_q;
  logic                ep_commit_valid_q;
  logic [SEQ_W-1:0]    ep_commit_seq_q;
  logic                ep_rollback_valid_q;
  logic [SEQ_W-1:0]    ep_rollback_seq_q;
  logic                dr_ready_q;
  logic                dr_done_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_valid_q <= 1'b0;
      pr_valid_q <= 1'b0;
      sc_valid_q <= 1'b0;
      ep_commit_valid_q <= 1'b0;
      ep_rollback_valid_q <= 1'b0;
      dr_ready_q <= 1'b0;
      dr_done_q <= 1'b0;
    end else begin
      st_valid_q <= st_valid;
      pr_valid_q <= pr_valid;
      sc_valid_q <= sc_valid;
      ep_commit_valid_q <= ep_commit_valid;
      ep_rollback_valid_q <= ep_rollback_valid;
      dr_ready_q <= dr_ready;
      dr_done_q <= dr_done;
    end
  end

  always_ff @(posedge clk) begin
    st_tag_q <= st_tag;
    st_seq_q <= st_seq;
    st_data_q <= st_data;
    pr_tag_q <= pr_tag;
    pr_chunk_q <= pr_chunk;
    pr_seq_q <= pr_seq;
    sc_tag_q <= sc_tag;
    sc_seq_q <= sc_seq;
    ep_commit_seq_q <= ep_commit_seq;
    ep_rollback_seq_q <= ep_rollback_seq;
  end

  // VERSION TABLE
  logic                            store_accept;
  logic                            store_squash;
  logic [SLOT_W-1:0]               store_slot;
  logic [VERSIONS-1:0]             entry_valid;
  logic [VERSIONS-1:0][TAG_W-1:0]  entry_tag;
  logic [VERSIONS-1:0][SEQ_W-1:0]  entry_seq;
  logic [VERSIONS-1:0]             entry_committed;
  logic [VERSIONS-1:0][1:0]        entry_written;
  logic [VERSIONS-1:0]             below_tail;
  logic                            drain_ready;
  logic [SLOT_W-1:0]               drain_slot;
  logic [TAG_W-1:0]                drain_tag;
  logic                            drain_start;
  logic                            write_request;
  logic [5:0]                      write_address;
  logic [HALF_W-1:0]               write_data;
  logic                            write_grant;
  logic                            table_busy;
  logic                            write_done;
  logic [5:0]                      write_done_address;

  // The grant arrives late behind the probe select, so the written bits follow the SRAM
  // write by one edge. A probe in that cycle answers WAIT.
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_done <= 1'b0;
    else
      write_done <= write_grant;
  end

  always_ff @(posedge clk) begin
    write_done_address <= write_address;
  end

  vwb_bank_table u_table (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .store_valid     (st_valid_q),
    .store_tag       (st_tag_q),
    .store_seq       (st_seq_q),
    .store_accept    (store_accept),
    .store_squash    (store_squash),
    .store_slot      (store_slot),
    .commit_valid    (ep_commit_valid_q),
    .commit_seq      (ep_commit_seq_q),
    .rollback_valid  (ep_rollback_valid_q),
    .rollback_seq    (ep_rollback_seq_q),
    .write_valid     (write_done),
    .write_slot      (write_done_address[5:1]),
    .write_half      (write_done_address[0]),
    .drain_start     (drain_start),
    .drain_done      (dr_done_q),
    .drain_ready     (drain_ready),
    .drain_slot      (drain_slot),
    .drain_tag       (drain_tag),
    .check_valid     (sc_valid_q),
    .check_tag       (sc_tag_q),
    .check_seq       (sc_seq_q),
    .check_conflict  (sc_conflict),
    .check_wait      (sc_wait),
    .entry_valid     (entry_valid),
    .entry_tag       (entry_tag),
    .entry_seq       (entry_seq),
    .entry_committed (entry_committed),
    .entry_written   (entry_written),
    .below_tail      (below_tail),
    .st_free         (st_free),
    .busy            (table_busy)
  );

  // PROBE MATCH
  logic       probe_request;
  logic [5:0] probe_address;
  logic [HALF_W-1:0] read_data;
  logic       match_busy;

  vwb_bank_match u_match (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .probe_valid     (pr_valid_q),
    .probe_tag       (pr_tag_q),
    .probe_chunk     (pr_chunk_q),
    .probe_seq       (pr_seq_q),
    .entry_valid     (entry_valid),
    .entry_tag       (entry_tag),
    .entry_seq       (entry_seq),
    .entry_committed (entry_committed),
    .entry_written   (entry_written),
    .below_tail      (below_tail),
    .read_request    (probe_request),
    .read_address    (probe_address),
    .read_data       (read_data),
    .pr_status       (pr_status),
    .pr_data         (pr_data),
    .busy            (match_busy)
  );

  // STORE QUEUE
  logic queue_busy;

  vwb_bank_queue u_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .store_valid     (store_accept),
    .store_slot      (store_slot),
    .store_seq       (st_seq_q),
    .store_data      (st_data_q),
    .store_squash    (store_squash),
    .rollback_valid  (ep_rollback_valid_q),
    .rollback_seq    (ep_rollback_seq_q),
    .entry_committed (entry_committed),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .st_credit       (st_credit),
    .busy            (queue_busy)
  );

  // DRAIN REGISTERS
  logic       drain_request;
  logic [5:0] drain_address;
  logic       drain_urgent;
  logic       drain_grant;
  logic       drain_busy;

  vwb_bank_drain u_drain (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .drain_ready  (drain_ready),
    .drain_slot   (drain_slot),
    .drain_tag    (drain_tag),
    .drain_start  (drain_start),
    .read_request (drain_request),
    .read_address (drain_address),
    .read_urgent  (drain_urgent),
    .read_grant   (drain_grant),
    .read_data    (read_data),
    .take         (dr_ready_q),
    .dr_valid     (dr_valid),
    .dr_tag       (dr_tag),
    .dr_data      (dr_data),
    .busy         (drain_busy)
  );

  // SRAM PORT
  vwb_bank_port u_port (
    .clk           (clk),
    .probe_request (probe_request),
    .probe_address (probe_address),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .drain_request (drain_request),
    .drain_address (drain_address),
    .drain_urgent  (drain_urgent),
    .drain_grant   (drain_grant),
    .read_data     (read_data)
  );

  // ROLLBACK DONE
  // Every part of a rollback is applied at the edge after the input register.
  always_ff @(posedge clk) begin
    if (!reset_n)
      ep_rollback_done <= 1'b0;
    else
      ep_rollback_done <= ep_rollback_valid_q;
  end

  // BUSY AND RESET DONE
  logic input_pending;
  logic work_pending;

  assign input_pending = st_valid_q || pr_valid_q || sc_valid_q || ep_commit_valid_q || ep_rollback_valid_q || dr_ready_q || dr_done_q;
  assign work_pending = input_pending || write_done || table_busy || match_busy || queue_busy || drain_busy || ep_rollback_done;

  always_ff @(posedge clk) begin
    if (!reset_n)
      busy <= 1'b1;
    else
      busy <= work_pending;
  end

  // The pin clears reset_done at once, so it is low from the first edge of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n)
      reset_done <= 1'b0;
    else if (!work_pending)
      reset_done <= 1'b1;
  end

  // SCAN
  // Chains are stitched in the flow.
  logic scan_unused;

  assign scan_unused = ^{scan_in, scan_en};
  assign scan_out = '0;

endmodule
