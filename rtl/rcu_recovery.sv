// Mispredict and exception recovery

module rcu_recovery (
  input  logic              clk,
  input  logic              reset,

  input  logic [5:0]        report_valid,
  input  logic [5:0][7:0]   report_seq,
  input  logic [5:0]        report_exc,
  input  logic [5:0]        report_mispredict,
  input  logic [5:0][5:0]   report_checkpoint,

  input  logic [7:0]        commit_pointer,
  input  logic [7:0]        allocation_pointer,

  input  logic              exception_detect,
  input  logic [4:0]        exception_cause,
  output logic              exception_active,

  output logic              flush,
  output logic [7:0]        flush_seq,
  output logic              rename_hold,
  output logic              ready_block,

  output logic [5:0]        sq_valid,
  output logic [5:0][7:0]   sq_seq,
  output logic              dec_flush,
  output logic [7:0]        dec_flush_seq,
  output logic              sq_trap_valid,
  output logic [4:0]        sq_trap_cause,
  output logic [7:0]        sq_trap_seq,
  output logic [45:0]       sq_trap_pc,

  input  logic [5:0]        checkpoint_head,
  input  logic [6:0]        checkpoint_live,
  input  logic [8:0]        checkpoint_free_head,
  input  logic [7:0]        checkpoint_branch_seq,
  output logic              snapshot_read,
  output logic [5:0]        snapshot_index,
  output logic              map_restore,
  output logic              tail_restore,
  output logic [5:0]        tail_restore_index,
  output logic              release_all,
  output logic [5:0]        release_tail,

  output logic              free_restore,
  output logic [8:0]        free_restore_head,
  output logic              free_step_back,
  output logic [2:0]        free_step_back_count,

  input  logic [3:0][45:0]  record_data,
  input  logic [3:0][45:0]  pc_data,
  output logic              pc_read,
  output logic              walk_read,
  output logic [7:0]        walk_seq,
  output logic [3:0]        walk_bank_read,

  output logic [3:0]        walk_write,
  output logic [3:0][5:0]   walk_register,
  output logic [3:0][7:0]   walk_tag,

  output logic              mispredict_event,
  output logic              exception_event,
  output logic              recovering
);

  logic [5:0]   candidate;
  logic [5:0]   winner;
  logic         mispredict_select;
  logic [7:0]   mispredict_next;
  logic [5:0]   mispredict_checkpoint;

  logic         mispredict_read;
  logic         mispredict_restore;
  logic [5:0]   read_checkpoint;
  logic [5:0]   restore_checkpoint;
  logic [8:0]   restore_free_head;

  logic         exception_taken;
  logic         exception_read;
  logic         exception_restore;
  logic         restore_live;
  logic [7:0]   fault_seq;
  logic [4:0]   fault_cause;
  logic [7:0]   old_allocation;

  logic         walking;
  logic [7:0]   walk_remaining;
  logic [2:0]   walk_batch;
  logic         walk_data;
  logic [1:0]   walk_data_bank;
  logic [2:0]   walk_data_count;
  logic         walk_last;

  logic         squash;
  logic [7:0]   squash_seq;

  logic [3:0]       record_dst_en;
  logic [3:0][5:0]  record_dst;
  logic [3:0][7:0]  record_old_tag;
  logic [3:0][5:0]  record_checkpoint;
  logic [3:0]       record_branch;

  // Op record fields per bank
  for (genvar bank = 0; bank < 4; bank++) begin : record_fields
    assign record_dst_en[bank] = record_data[bank][0];
    assign record_dst[bank] = record_data[bank][6:1];
    assign record_old_tag[bank] = record_data[bank][14:7];
    assign record_checkpoint[bank] = record_data[bank][28:23];
    assign record_branch[bank] = record_data[bank][29];
  end

  // Select the oldest mispredict in the window
  always_comb begin
    logic [7:0]      window_used;
    logic [5:0][7:0] age;
    window_used = allocation_pointer - commit_pointer;
    for (int port = 0; port < 6; port++) begin
      age[port] = report_seq[port] - commit_pointer;
      candidate[port] = report_valid[port] && report_mispredict[port] && !report_exc[port]
                        && age[port] < window_used;
    end
    for (int port = 0; port < 6; port++) begin
      winner[port] = candidate[port];
      for (int other = 0; other < 6; other++) begin
        if (other < port && candidate[other] && age[other] <= age[port]) begin
          winner[port] = 1'b0;
        end
        if (other > port && candidate[other] && age[other] < age[port]) begin
          winner[port] = 1'b0;
        end
      end
    end
    mispredict_select = |candidate && !exception_detect && !exception_active;
    mispredict_next = '0;
    mispredict_checkpoint = '0;
    for (int port = 0; port < 6; port++) begin
      if (winner[port]) begin
        mispredict_next = mispredict_next | (report_seq[port] + 8'd1);
        mispredict_checkpoint = mispredict_checkpoint | report_checkpoint[port];
      end
    end
  end

  // Squash point for both paths
  assign squash = mispredict_select || exception_taken;
  assign squash_seq = exception_taken ? fault_seq : mispredict_next;
  assign flush = squash;
  assign flush_seq = squash_seq;

  // Squash copies, one per queue
  for (genvar queue = 0; queue < 6; queue++) begin : squash_copy
    (* keep *) logic       copy_valid;
    (* keep *) logic [7:0] copy_seq;

    always_ff @(posedge clk) begin
      if (reset) begin
        copy_valid <= 1'b0;
        copy_seq <= '0;
      end else begin
        copy_valid <= squash;
        if (squash) begin
          copy_seq <= squash_seq;
        end
      end
    end

    assign sq_valid[queue] = copy_valid;
    assign sq_seq[queue] = copy_seq;
  end

  // Decode flush and trap report
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_flush <= 1'b0;
      dec_flush_seq <= '0;
      sq_trap_valid <= 1'b0;
      sq_trap_cause <= '0;
      sq_trap_seq <= '0;
      sq_trap_pc <= '0;
      mispredict_event <= 1'b0;
    end else begin
      dec_flush <= squash;
      if (squash) begin
        dec_flush_seq <= squash_seq;
      end
      sq_trap_valid <= exception_taken;
      if (exception_taken) begin
        sq_trap_cause <= fault_cause;
        sq_trap_seq <= fault_seq;
        sq_trap_pc <= pc_data[fault_seq[1:0]];
      end
      mispredict_event <= mispredict_select;
    end
  end

  assign exception_event = sq_trap_valid;

  // Mispredict restore sequence
  // Edge 2 squashes and registers the checkpoint, edge 3 reads the snapshot, edge 4
  // restores. An older mispredict selected meanwhile starts the sequence again.
  always_ff @(posedge clk) begin
    if (reset) begin
      mispredict_read <= 1'b0;
      mispredict_restore <= 1'b0;
    end else begin
      mispredict_read <= mispredict_select;
      mispredict_restore <= mispredict_read;
    end
  end

  always_ff @(posedge clk) begin
    if (mispredict_select) begin
      read_checkpoint <= mispredict_checkpoint;
    end
    if (mispredict_read) begin
      restore_checkpoint <= read_checkpoint;
    end
    if (mispredict_read || exception_read) begin
      restore_free_head <= checkpoint_free_head;
    end
  end

  // Exception sequence
  // Detection at the commit head is cycle 0. Cycle 1 takes the trap (PC and the faulting
  // op's record arrive), cycle 2 reads the oldest live checkpoint, cycle 3 restores it and
  // starts the walk, so the walk writes never meet the restore.
  always_ff @(posedge clk) begin
    if (reset) begin
      exception_active <= 1'b0;
      exception_taken <= 1'b0;
      exception_read <= 1'b0;
      exception_restore <= 1'b0;
    end else begin
      exception_taken <= exception_detect;
      exception_read <= exception_taken;
      exception_restore <= exception_read;
      if (exception_detect) begin
        exception_active <= 1'b1;
      end else if (walk_last) begin
        exception_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exception_detect) begin
      fault_seq <= commit_pointer;
      fault_cause <= exception_cause;
    end
    if (exception_taken) begin
      old_allocation <= allocation_pointer;
    end
    if (exception_read) begin
      restore_live <= checkpoint_live != 7'd0;
    end
  end

  // Next checkpoint after the exception
  // Rename restarts at the faulting op, so the next branch takes the checkpoint that
  // follows the newest one older than the fault.
  always_ff @(posedge clk) begin
    if (exception_taken) begin
      if (record_branch[fault_seq[1:0]]) begin
        release_tail <= record_checkpoint[fault_seq[1:0]];
      end else begin
        release_tail <= record_checkpoint[fault_seq[1:0]] + 6'd1;
      end
    end
  end

  // Walk issue
  // The walk starts at the oldest live checkpoint's branch, or at the youngest op when no
  // checkpoint is live, and ends with the faulting op.
  always_comb begin
    walk_batch = walk_remaining > 8'd4 ? 3'd4 : walk_remaining[2:0];
    walk_read = walking;
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      offset = walk_seq[1:0] - 2'(bank);
      walk_bank_read[bank] = walking && 3'(offset) < walk_batch;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
      walk_data <= 1'b0;
    end else begin
      if (exception_read) begin
        walking <= 1'b1;
      end else if (walking && walk_remaining <= 8'd4) begin
        walking <= 1'b0;
      end
      walk_data <= walking;
    end
  end

  always_ff @(posedge clk) begin
    if (exception_read) begin
      logic [7:0] start;
      start = checkpoint_live != 7'd0 ? checkpoint_branch_seq : old_allocation - 8'd1;
      walk_seq <= start;
      walk_remaining <= start - fault_seq + 8'd1;
    end else if (walking) begin
      walk_seq <= walk_seq - 8'd4;
      walk_remaining <= walk_remaining - 8'(walk_batch);
    end
    if (walking) begin
      walk_data_bank <= walk_seq[1:0];
      walk_data_count <= walk_batch;
    end
  end

  // Walk writes
  always_comb begin
    free_step_back_count = '0;
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] bank;
      bank = walk_data_bank - 2'(slot);
      walk_write[slot] = walk_data && 3'(slot) < walk_data_count && record_dst_en[bank];
      walk_register[slot] = record_dst[bank];
      walk_tag[slot] = record_old_tag[bank];
      if (walk_write[slot]) begin
        free_step_back_count = free_step_back_count + 3'd1;
      end
    end
    free_step_back = walk_data;
    walk_last = walk_data && !walking;
  end

  // Checkpoint, map and free-list controls
  always_comb begin
    pc_read = exception_detect;
    snapshot_read = mispredict_read || (exception_read && checkpoint_live != 7'd0);
    snapshot_index = mispredict_read ? read_checkpoint : checkpoint_head;
    map_restore = mispredict_restore || (exception_restore && restore_live);
    free_restore = map_restore;
    free_restore_head = restore_free_head;
    tail_restore = mispredict_restore;
    tail_restore_index = restore_checkpoint;
    release_all = walk_last;
  end

  // Rename holds
  // dec_ready drops from the cycle after a mispredict is selected or an exception is seen,
  // and rises again in the cycle after the restore or the last walk write.
  always_comb begin
    rename_hold = exception_active || mispredict_read || mispredict_restore;
    ready_block = mispredict_select || mispredict_read || exception_detect
                  || (exception_active && !walk_last);
    recovering = exception_active || mispredict_read || mispredict_restore;
  end

endmodule
