// Rename pipeline

module rcu_rename #(
  parameter int WINDOW = 128
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,

  input  logic [3:0]        dec_valid,
  output logic              dec_ready,
  input  logic [23:0]       dec_src1,
  input  logic [3:0]        dec_src1_en,
  input  logic [23:0]       dec_src2,
  input  logic [3:0]        dec_src2_en,
  input  logic [23:0]       dec_dst,
  input  logic [3:0]        dec_dst_en,
  input  logic [3:0]        dec_branch,
  input  logic [3:0]        dec_store,
  input  logic [11:0]       dec_queue,
  input  logic [127:0]      dec_payload,
  input  logic [183:0]      dec_pc,

  output logic [3:0]        ren_valid,
  input  logic              ren_ready,
  output logic [31:0]       ren_seq,
  output logic [31:0]       ren_src1_tag,
  output logic [31:0]       ren_src2_tag,
  output logic [31:0]       ren_dst_tag,
  output logic [3:0]        ren_src1_en,
  output logic [3:0]        ren_src2_en,
  output logic [3:0]        ren_dst_en,
  output logic [3:0]        ren_branch,
  output logic [3:0]        ren_store,
  output logic [11:0]       ren_queue,
  output logic [23:0]       ren_ckpt,
  output logic [127:0]      ren_payload,

  output logic [11:0][5:0]  map_read_register,
  input  logic [11:0][7:0]  map_read_tag,
  output logic [3:0]        map_write,
  output logic [3:0][5:0]   map_write_register,
  output logic [3:0][7:0]   map_write_tag,

  input  logic [3:0][7:0]   free_next_tags,
  input  logic [8:0]        free_count,
  input  logic              free_prefetch_stale,
  output logic              free_allocate,
  output logic [2:0]        free_allocate_count,
  output logic [2:0]        free_checkpoint_count,
  input  logic [8:0]        free_checkpoint_head,

  input  logic [5:0]        checkpoint_tail,
  input  logic              checkpoint_full,
  output logic              checkpoint_allocate,

  input  logic [7:0]        commit_pointer,
  output logic [7:0]        allocation_pointer,
  output logic              rename_fire,
  output logic [2:0]        rename_ops,

  input  logic              flush,
  input  logic [7:0]        flush_seq,
  input  logic              recovery_hold,
  input  logic              recovery_block,
  input  logic              hold,

  output logic [3:0]        write_valid,
  output logic [3:0][7:0]   write_seq,
  output logic [3:0][45:0]  write_record,
  output logic [3:0][45:0]  write_pc,
  output logic              write_checkpoint,
  output logic [5:0]        write_checkpoint_index,
  output logic [7:0]        write_branch_seq,
  output logic [8:0]        write_free_head,
  output logic [3:0]        write_snapshot_lanes,
  output logic [3:0][5:0]   write_snapshot_register,
  output logic [3:0][7:0]   write_snapshot_tag,

  output logic [2:0]        rename_count,
  output logic              multi_branch_event
);

  localparam int GROUP_BITS = 416;

  logic [GROUP_BITS-1:0]  incoming_group;
  logic [GROUP_BITS-1:0]  decode_group;
  logic [GROUP_BITS-1:0]  skid_group;
  logic [3:0][5:0]        decode_src1;
  logic [3:0]             decode_src1_en;
  logic [3:0][5:0]        decode_src2;
  logic [3:0]             decode_src2_en;
  logic [3:0][5:0]        decode_dst;
  logic [3:0]             decode_dst_en;
  logic [3:0]             decode_branch;
  logic [3:0]             decode_store;
  logic [3:0][2:0]        decode_queue;
  logic [3:0][31:0]       decode_payload;
  logic [3:0][45:0]       decode_pc;
  logic [3:0]             decode_valid;
  logic [3:0]             skid_valid;

  logic             transfer;
  logic             decode_free;
  logic             skid_next_valid;

  logic [3:0]       rename_mask;
  logic             split;
  logic [3:0]       dst_write;
  logic [3:0]       after_branch;
  logic             has_branch;
  logic [3:0][7:0]  lane_seq;
  logic [3:0][7:0]  lane_tag;
  logic [3:0][7:0]  source1_tag;
  logic [3:0][7:0]  source2_tag;
  logic [3:0][7:0]  old_tag;
  logic [3:0][5:0]  lane_checkpoint;
  logic [7:0]       branch_seq;
  logic [2:0]       dst_total;
  logic             stall;
  logic [2:0]       transfer_count;

  logic             write_clk;

  assign incoming_group = {dec_src1, dec_src1_en, dec_src2, dec_src2_en, dec_dst, dec_dst_en,
                           dec_branch, dec_store, dec_queue, dec_payload, dec_pc};

  assign {decode_src1, decode_src1_en, decode_src2, decode_src2_en, decode_dst, decode_dst_en,
          decode_branch, decode_store, decode_queue, decode_payload, decode_pc} = decode_group;

  // Split the group at a second branch
  always_comb begin
    logic [2:0] branches;
    branches = '0;
    split = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (decode_valid[lane] && decode_branch[lane]) begin
        branches = branches + 3'd1;
      end
      rename_mask[lane] = decode_valid[lane] && branches < 3'd2;
      if (decode_valid[lane] && branches >= 3'd2) begin
        split = 1'b1;
      end
    end
    dst_write = rename_mask & decode_dst_en;
  end

  // Sequence numbers, new tags and checkpoints in lane order
  always_comb begin
    logic [2:0] ops_below;
    logic [2:0] dsts_below;
    logic       branch_below;
    ops_below = '0;
    dsts_below = '0;
    branch_below = 1'b0;
    free_checkpoint_count = '0;
    branch_seq = allocation_pointer;
    for (int lane = 0; lane < 4; lane++) begin
      lane_seq[lane] = allocation_pointer + 8'(ops_below);
      lane_tag[lane] = free_next_tags[dsts_below[1:0]];
      after_branch[lane] = branch_below;
      if (rename_mask[lane] && decode_branch[lane]) begin
        branch_seq = lane_seq[lane];
        branch_below = 1'b1;
      end
      lane_checkpoint[lane] = branch_below ? checkpoint_tail : checkpoint_tail - 6'd1;
      if (!after_branch[lane] && dst_write[lane]) begin
        free_checkpoint_count = free_checkpoint_count + 3'd1;
      end
      ops_below = ops_below + 3'(rename_mask[lane]);
      dsts_below = dsts_below + 3'(dst_write[lane]);
    end
    has_branch = branch_below;
    rename_ops = ops_below;
    dst_total = dsts_below;
  end

  // Map reads and in-group dependencies
  // A source or old destination takes the new tag of the youngest older lane that writes
  // the same register.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      map_read_register[3*lane] = decode_src1[lane];
      map_read_register[3*lane+1] = decode_src2[lane];
      map_read_register[3*lane+2] = decode_dst[lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      source1_tag[lane] = map_read_tag[3*lane];
      source2_tag[lane] = map_read_tag[3*lane+1];
      old_tag[lane] = map_read_tag[3*lane+2];
      for (int older = 0; older < 3; older++) begin
        if (older < lane && dst_write[older]) begin
          if (decode_dst[older] == decode_src1[lane]) begin
            source1_tag[lane] = lane_tag[older];
          end
          if (decode_dst[older] == decode_src2[lane]) begin
            source2_tag[lane] = lane_tag[older];
          end
          if (decode_dst[older] == decode_dst[lane]) begin
            old_tag[lane] = lane_tag[older];
          end
        end
      end
    end
  end

  // Stall conditions
  always_comb begin
    logic [7:0] window_used;
    logic       window_stall;
    logic       free_stall;
    logic       checkpoint_stall;
    logic       output_stall;
    window_used = allocation_pointer - commit_pointer;
    window_stall = {1'b0, window_used} + 9'(rename_ops) > 9'(WINDOW);
    free_stall = free_count < 9'(dst_total);
    checkpoint_stall = has_branch && checkpoint_full;
    output_stall = |ren_valid && !ren_ready;
    stall = window_stall || free_stall || checkpoint_stall || output_stall
            || recovery_hold || hold || free_prefetch_stale;
    rename_fire = |decode_valid && !stall;
  end

  // Map, free-list and checkpoint updates
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      map_write[lane] = rename_fire && dst_write[lane];
      map_write_register[lane] = decode_dst[lane];
      map_write_tag[lane] = lane_tag[lane];
    end
    free_allocate = rename_fire;
    free_allocate_count = dst_total;
    checkpoint_allocate = rename_fire && has_branch;
  end

  // Decode register and skid entry
  // dec_ready is a flop that promises room for one more group, so a group that arrives
  // while the decode register stalls goes to the skid entry.
  always_comb begin
    transfer = dec_ready && |dec_valid;
    decode_free = !(|decode_valid) || (rename_fire && !split);
    skid_next_valid = !flush && (|skid_valid ? !decode_free : transfer && !decode_free);
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      decode_valid <= '0;
      skid_valid <= '0;
    end else begin
      if (decode_free) begin
        if (|skid_valid) begin
          decode_valid <= skid_valid;
        end else if (transfer) begin
          decode_valid <= dec_valid;
        end else begin
          decode_valid <= '0;
        end
      end else if (rename_fire) begin
        decode_valid <= decode_valid & ~rename_mask;
      end
      if (decode_free && |skid_valid) begin
        skid_valid <= '0;
      end else if (!decode_free && transfer) begin
        skid_valid <= dec_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_free && |skid_valid) begin
      decode_group <= skid_group;
    end else if (decode_free && transfer) begin
      decode_group <= incoming_group;
    end
    if (!decode_free && transfer) begin
      skid_group <= incoming_group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= !skid_next_valid && !recovery_block && !hold;
    end
  end

  // Allocation pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      allocation_pointer <= '0;
    end else if (flush) begin
      allocation_pointer <= flush_seq;
    end else if (rename_fire) begin
      allocation_pointer <= allocation_pointer + 8'(rename_ops);
    end
  end

  // Renamed-op register
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      ren_valid <= '0;
    end else if (rename_fire) begin
      ren_valid <= rename_mask;
    end else if (ren_ready) begin
      ren_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rename_fire) begin
      for (int lane = 0; lane < 4; lane++) begin
        ren_seq[lane*8 +: 8] <= lane_seq[lane];
        ren_src1_tag[lane*8 +: 8] <= source1_tag[lane];
        ren_src2_tag[lane*8 +: 8] <= source2_tag[lane];
        ren_dst_tag[lane*8 +: 8] <= lane_tag[lane];
        ren_ckpt[lane*6 +: 6] <= lane_checkpoint[lane];
      end
      ren_src1_en <= decode_src1_en;
      ren_src2_en <= decode_src2_en;
      ren_dst_en <= decode_dst_en;
      ren_branch <= decode_branch;
      ren_store <= decode_store;
      ren_queue <= decode_queue;
      ren_payload <= decode_payload;
    end
  end

  // Write stage for the macros
  // Loaded whenever rename fires, even while the renamed-op register holds.
  rcu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rename_fire),
    .scan_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
      write_checkpoint <= 1'b0;
    end else begin
      write_valid <= rename_fire ? rename_mask : 4'd0;
      write_checkpoint <= checkpoint_allocate;
    end
  end

  // Record fields: [0] dst_en, [6:1] dst, [14:7] old tag, [22:15] new tag,
  // [28:23] checkpoint, [29] branch, [30] store.
  always_ff @(posedge write_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      write_seq[lane] <= lane_seq[lane];
      write_record[lane] <= {15'd0, decode_store[lane], decode_branch[lane], lane_checkpoint[lane],
                             lane_tag[lane], old_tag[lane], decode_dst[lane], decode_dst_en[lane]};
      write_pc[lane] <= decode_pc[lane];
      write_snapshot_register[lane] <= decode_dst[lane];
      write_snapshot_tag[lane] <= old_tag[lane];
    end
    write_checkpoint_index <= checkpoint_tail;
    write_branch_seq <= branch_seq;
    write_free_head <= free_checkpoint_head;
    write_snapshot_lanes <= dst_write & after_branch;
  end

  // Activity for the counters
  always_comb begin
    transfer_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      transfer_count = transfer_count + 3'(ren_valid[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rename_count <= '0;
      multi_branch_event <= 1'b0;
    end else begin
      rename_count <= ren_ready ? transfer_count : 3'd0;
      multi_branch_event <= rename_fire && split;
    end
  end

endmodule
