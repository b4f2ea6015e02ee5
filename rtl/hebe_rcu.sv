// Hebe-RCU rename, recovery and commit unit

module hebe_rcu #(
  parameter int WINDOW = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]   scan_out,

  input  logic [3:0]    dec_valid,
  output logic          dec_ready,
  input  logic [23:0]   dec_src1,
  input  logic [3:0]    dec_src1_en,
  input  logic [23:0]   dec_src2,
  input  logic [3:0]    dec_src2_en,
  input  logic [23:0]   dec_dst,
  input  logic [3:0]    dec_dst_en,
  input  logic [3:0]    dec_branch,
  input  logic [3:0]    dec_store,
  input  logic [11:0]   dec_queue,
  input  logic [127:0]  dec_payload,
  input  logic [183:0]  dec_pc,
  output logic          dec_flush,
  output logic [7:0]    dec_flush_seq,

  output logic [3:0]    ren_valid,
  input  logic          ren_ready,
  output logic [31:0]   ren_seq,
  output logic [31:0]   ren_src1_tag,
  output logic [31:0]   ren_src2_tag,
  output logic [31:0]   ren_dst_tag,
  output logic [3:0]    ren_src1_en,
  output logic [3:0]    ren_src2_en,
  output logic [3:0]    ren_dst_en,
  output logic [3:0]    ren_branch,
  output logic [3:0]    ren_store,
  output logic [11:0]   ren_queue,
  output logic [23:0]   ren_ckpt,
  output logic [127:0]  ren_payload,

  output logic [5:0]    sq_valid,
  output logic [7:0]    sq_seq_q0,
  output logic [7:0]    sq_seq_q1,
  output logic [7:0]    sq_seq_q2,
  output logic [7:0]    sq_seq_q3,
  output logic [7:0]    sq_seq_q4,
  output logic [7:0]    sq_seq_q5,
  output logic          sq_trap_valid,
  output logic [4:0]    sq_trap_cause,
  output logic [7:0]    sq_trap_seq,
  output logic [45:0]   sq_trap_pc,

  input  logic [5:0]    cmp_valid,
  input  logic [47:0]   cmp_seq,
  input  logic [5:0]    cmp_exc,
  input  logic [29:0]   cmp_cause,
  input  logic [5:0]    cmp_mispredict,
  input  logic [35:0]   cmp_ckpt,

  output logic [3:0]    stc_valid,
  output logic [31:0]   stc_seq,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  logic [1:0]        reset_pipe;
  logic              core_reset;

  logic [5:0]        report_valid;
  logic [5:0][7:0]   report_seq;
  logic [5:0]        report_exc;
  logic [5:0][4:0]   report_cause;
  logic [5:0]        report_mispredict;
  logic [5:0][5:0]   report_checkpoint;

  logic              hold;
  logic [7:0]        commit_pointer;
  logic [7:0]        allocation_pointer;
  logic              rename_fire;
  logic [2:0]        rename_ops;
  logic [2:0]        rename_count;
  logic              multi_branch_event;

  logic [11:0][5:0]  map_read_register;
  logic [11:0][7:0]  map_read_tag;
  logic [3:0]        map_write;
  logic [3:0][5:0]   map_write_register;
  logic [3:0][7:0]   map_write_tag;
  logic [63:0][7:0]  map;

  logic [3:0][7:0]   free_next_tags;
  logic [8:0]        free_count;
  logic              free_prefetch_stale;
  logic              free_allocate;
  logic [2:0]        free_allocate_count;
  logic [2:0]        free_checkpoint_count;
  logic [8:0]        free_checkpoint_head;
  logic [3:0]        freed_valid;
  logic [3:0][7:0]   freed_tag;

  logic [5:0]        checkpoint_tail;
  logic [5:0]        checkpoint_head;
  logic [6:0]        checkpoint_live;
  logic              checkpoint_full;
  logic              checkpoint_allocate;
  logic [2:0]        release_count;
  logic [63:0][7:0]  snapshot_map;
  logic [8:0]        checkpoint_free_head;
  logic [7:0]        checkpoint_branch_seq;

  logic [3:0]        write_valid;
  logic [3:0][7:0]   write_seq;
  logic [3:0][45:0]  write_record;
  logic [3:0][45:0]  write_pc;
  logic              write_checkpoint;
  logic [5:0]        write_checkpoint_index;
  logic [7:0]        write_branch_seq;
  logic [8:0]        write_free_head;
  logic [3:0]        write_snapshot_lanes;
  logic [3:0][5:0]   write_snapshot_register;
  logic [3:0][7:0]   write_snapshot_tag;

  logic [3:0]        slot_done;
  logic [3:0]        slot_exc;
  logic [4:0]        head_cause;
  logic [2:0]        stale_count;

  logic              exception_detect;
  logic              exception_active;
  logic [3:0]        record_read;
  logic [3:0][45:0]  record_data;
  logic [3:0][45:0]  pc_data;
  logic [2:0]        commit_count;

  logic              flush;
  logic [7:0]        flush_seq;
  logic              recovery_hold;
  logic              recovery_block;
  logic [5:0][7:0]   squash_seq;
  logic              snapshot_read;
  logic [5:0]        snapshot_index;
  logic              map_restore;
  logic              tail_restore;
  logic [5:0]        tail_restore_index;
  logic              release_all;
  logic [5:0]        release_tail;
  logic              free_restore;
  logic [8:0]        free_restore_head;
  logic              free_step_back;
  logic [2:0]        free_step_back_count;
  logic              pc_read;
  logic              walk_read;
  logic [7:0]        walk_seq;
  logic [3:0]        walk_bank_read;
  logic [3:0]        walk_write;
  logic [3:0][5:0]   walk_register;
  logic [3:0][7:0]   walk_tag;
  logic              mispredict_event;
  logic              exception_event;
  logic              recovering;

  // Reset pipeline
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], ~rst_n};
  end

  assign core_reset = reset_pipe[1];

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Completion port registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      report_valid <= '0;
    end else begin
      report_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_seq <= cmp_seq;
    report_exc <= cmp_exc;
    report_cause <= cmp_cause;
    report_mispredict <= cmp_mispredict;
    report_checkpoint <= cmp_ckpt;
  end

  rcu_rename #(
    .WINDOW (WINDOW)
  ) u_rename (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_enable             (scan_en),
    .dec_valid               (dec_valid),
    .dec_ready               (dec_ready),
    .dec_src1                (dec_src1),
    .dec_src1_en             (dec_src1_en),
    .dec_src2                (dec_src2),
    .dec_src2_en             (dec_src2_en),
    .dec_dst                 (dec_dst),
    .dec_dst_en              (dec_dst_en),
    .dec_branch              (dec_branch),
    .dec_store               (dec_store),
    .dec_queue               (dec_queue),
    .dec_payload             (dec_payload),
    .dec_pc                  (dec_pc),
    .ren_valid               (ren_valid),
    .ren_ready               (ren_ready),
    .ren_seq                 (ren_seq),
    .ren_src1_tag            (ren_src1_tag),
    .ren_src2_tag            (ren_src2_tag),
    .ren_dst_tag             (ren_dst_tag),
    .ren_src1_en             (ren_src1_en),
    .ren_src2_en             (ren_src2_en),
    .ren_dst_en              (ren_dst_en),
    .ren_branch              (ren_branch),
    .ren_store               (ren_store),
    .ren_queue               (ren_queue),
    .ren_ckpt                (ren_ckpt),
    .ren_payload             (ren_payload),
    .map_read_register       (map_read_register),
    .map_read_tag            (map_read_tag),
    .map_write               (map_write),
    .map_write_register      (map_write_register),
    .map_write_tag           (map_write_tag),
    .free_next_tags          (free_next_tags),
    .free_count              (free_count),
    .free_prefetch_stale     (free_prefetch_stale),
    .free_allocate           (free_allocate),
    .free_allocate_count     (free_allocate_count),
    .free_checkpoint_count   (free_checkpoint_count),
    .free_checkpoint_head    (free_checkpoint_head),
    .checkpoint_tail         (checkpoint_tail),
    .checkpoint_full         (checkpoint_full),
    .checkpoint_allocate     (checkpoint_allocate),
    .commit_pointer          (commit_pointer),
    .allocation_pointer      (allocation_pointer),
    .rename_fire             (rename_fire),
    .rename_ops              (rename_ops),
    .flush                   (flush),
    .flush_seq               (flush_seq),
    .recovery_hold           (recovery_hold),
    .recovery_block          (recovery_block),
    .hold                    (hold),
    .write_valid             (write_valid),
    .write_seq               (write_seq),
    .write_record            (write_record),
    .write_pc                (write_pc),
    .write_checkpoint        (write_checkpoint),
    .write_checkpoint_index  (write_checkpoint_index),
    .write_branch_seq        (write_branch_seq),
    .write_free_head         (write_free_head),
    .write_snapshot_lanes    (write_snapshot_lanes),
    .write_snapshot_register (write_snapshot_register),
    .write_snapshot_tag      (write_snapshot_tag),
    .rename_count            (rename_count),
    .multi_branch_event      (multi_branch_event)
  );

  rcu_map_table u_map_table (
    .clk             (clk),
    .reset           (core_reset),
    .read_register   (map_read_register),
    .read_tag        (map_read_tag),
    .rename_write    (map_write),
    .rename_register (map_write_register),
    .rename_tag      (map_write_tag),
    .walk_write      (walk_write),
    .walk_register   (walk_register),
    .walk_tag        (walk_tag),
    .restore         (map_restore),
    .restore_map     (snapshot_map),
    .map             (map)
  );

  rcu_free_list u_free_list (
    .clk              (clk),
    .reset            (core_reset),
    .next_tags        (free_next_tags),
    .free_count       (free_count),
    .prefetch_stale   (free_prefetch_stale),
    .allocate         (free_allocate),
    .allocate_count   (free_allocate_count),
    .checkpoint_count (free_checkpoint_count),
    .checkpoint_head  (free_checkpoint_head),
    .freed_valid      (freed_valid),
    .freed_tag        (freed_tag),
    .restore          (free_restore),
    .restore_head     (free_restore_head),
    .step_back        (free_step_back),
    .step_back_count  (free_step_back_count)
  );

  rcu_checkpoint u_checkpoint (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_enable             (scan_en),
    .allocate                (checkpoint_allocate),
    .tail_index              (checkpoint_tail),
    .head_index              (checkpoint_head),
    .live_count              (checkpoint_live),
    .full                    (checkpoint_full),
    .release_count           (release_count),
    .write                   (write_checkpoint),
    .write_index             (write_checkpoint_index),
    .write_branch_seq        (write_branch_seq),
    .write_free_head         (write_free_head),
    .write_snapshot_lanes    (write_snapshot_lanes),
    .write_snapshot_register (write_snapshot_register),
    .write_snapshot_tag      (write_snapshot_tag),
    .map                     (map),
    .read                    (snapshot_read),
    .read_index              (snapshot_index),
    .read_map                (snapshot_map),
    .read_free_head          (checkpoint_free_head),
    .read_branch_seq         (checkpoint_branch_seq),
    .tail_restore            (tail_restore),
    .tail_restore_index      (tail_restore_index),
    .release_all             (release_all),
    .release_tail            (release_tail)
  );

  rcu_op_store #(
    .WINDOW (WINDOW)
  ) u_op_store (
    .clk            (clk),
    .write_valid    (write_valid),
    .write_seq      (write_seq),
    .write_record   (write_record),
    .write_pc       (write_pc),
    .commit_pointer (commit_pointer),
    .commit_read    (record_read),
    .pc_read        (pc_read),
    .walk_read      (walk_read),
    .walk_seq       (walk_seq),
    .walk_bank_read (walk_bank_read),
    .record_data    (record_data),
    .pc_data        (pc_data)
  );

  rcu_scoreboard #(
    .WINDOW (WINDOW)
  ) u_scoreboard (
    .clk                (clk),
    .reset              (core_reset),
    .report_valid       (report_valid),
    .report_seq         (report_seq),
    .report_exc         (report_exc),
    .report_cause       (report_cause),
    .commit_pointer     (commit_pointer),
    .allocation_pointer (allocation_pointer),
    .clear              (rename_fire),
    .clear_count        (rename_ops),
    .slot_done          (slot_done),
    .slot_exc           (slot_exc),
    .head_cause         (head_cause),
    .stale_count        (stale_count)
  );

  rcu_commit u_commit (
    .clk                (clk),
    .reset              (core_reset),
    .allocation_pointer (allocation_pointer),
    .commit_pointer     (commit_pointer),
    .slot_done          (slot_done),
    .slot_exc           (slot_exc),
    .exception_active   (exception_active),
    .exception_detect   (exception_detect),
    .record_read        (record_read),
    .record_data        (record_data),
    .freed_valid        (freed_valid),
    .freed_tag          (freed_tag),
    .release_count      (release_count),
    .stc_valid          (stc_valid),
    .stc_seq            (stc_seq),
    .commit_count       (commit_count)
  );

  rcu_recovery u_recovery (
    .clk                   (clk),
    .reset                 (core_reset),
    .report_valid          (report_valid),
    .report_seq            (report_seq),
    .report_exc            (report_exc),
    .report_mispredict     (report_mispredict),
    .report_checkpoint     (report_checkpoint),
    .commit_pointer        (commit_pointer),
    .allocation_pointer    (allocation_pointer),
    .exception_detect      (exception_detect),
    .exception_cause       (head_cause),
    .exception_active      (exception_active),
    .flush                 (flush),
    .flush_seq             (flush_seq),
    .rename_hold           (recovery_hold),
    .ready_block           (recovery_block),
    .sq_valid              (sq_valid),
    .sq_seq                (squash_seq),
    .dec_flush             (dec_flush),
    .dec_flush_seq         (dec_flush_seq),
    .sq_trap_valid         (sq_trap_valid),
    .sq_trap_cause         (sq_trap_cause),
    .sq_trap_seq           (sq_trap_seq),
    .sq_trap_pc            (sq_trap_pc),
    .checkpoint_head       (checkpoint_head),
    .checkpoint_live       (checkpoint_live),
    .checkpoint_free_head  (checkpoint_free_head),
    .checkpoint_branch_seq (checkpoint_branch_seq),
    .snapshot_read         (snapshot_read),
    .snapshot_index        (snapshot_index),
    .map_restore           (map_restore),
    .tail_restore          (tail_restore),
    .tail_restore_index    (tail_restore_index),
    .release_all           (release_all),
    .release_tail          (release_tail),
    .free_restore          (free_restore),
    .free_restore_head     (free_restore_head),
    .free_step_back        (free_step_back),
    .free_step_back_count  (free_step_back_count),
    .record_data           (record_data),
    .pc_data               (pc_data),
    .pc_read               (pc_read),
    .walk_read             (walk_read),
    .walk_seq              (walk_seq),
    .walk_bank_read        (walk_bank_read),
    .walk_write            (walk_write),
    .walk_register         (walk_register),
    .walk_tag              (walk_tag),
    .mispredict_event      (mispredict_event),
    .exception_event       (exception_event),
    .recovering            (recovering)
  );

  assign sq_seq_q0 = squash_seq[0];
  assign sq_seq_q1 = squash_seq[1];
  assign sq_seq_q2 = squash_seq[2];
  assign sq_seq_q3 = squash_seq[3];
  assign sq_seq_q4 = squash_seq[4];
  assign sq_seq_q5 = squash_seq[5];

  rcu_apb u_apb (
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_enable        (scan_en),
    .hold               (hold),
    .commit_count       (commit_count),
    .rename_count       (rename_count),
    .mispredict_event   (mispredict_event),
    .exception_event    (exception_event),
    .stale_count        (stale_count),
    .multi_branch_event (multi_branch_event),
    .commit_pointer     (commit_pointer),
    .allocation_pointer (allocation_pointer),
    .live_checkpoints   (checkpoint_live),
    .free_tags          (free_count),
    .window_empty       (commit_pointer == allocation_pointer),
    .recovering         (recovering),
    .trap_seq           (sq_trap_seq),
    .trap_cause         (sq_trap_cause)
  );

endmodule
