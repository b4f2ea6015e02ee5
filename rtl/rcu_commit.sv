// In-order commit

module rcu_commit (
  input  logic              clk,
  input  logic              reset,

  input  logic [7:0]        allocation_pointer,
  output logic [7:0]        commit_pointer,

  input  logic [3:0]        slot_done,
  input  logic [3:0]        slot_exc,
  input  logic              exception_active,
  output logic              exception_detect,

  output logic [3:0]        record_read,
  input  logic [3:0][45:0]  record_data,

  output logic [3:0]        freed_valid,
  output logic [3:0][7:0]   freed_tag,
  output logic [2:0]        release_count,

  output logic [3:0]        stc_valid,
  output logic [31:0]       stc_seq,

  output logic [2:0]        commit_count
);

  logic [7:0]  window_used;
  logic [3:0]  slot_ready;
  logic [2:0]  commit_ops;
  logic [3:0]  commit_mask;
  logic [3:0]  retire_mask;
  logic [7:0]  retire_base;

  logic [3:0]       record_dst_en;
  logic [3:0][7:0]  record_old_tag;
  logic [3:0]       record_branch;
  logic [3:0]       record_store;

  // Op record fields per bank
  for (genvar bank = 0; bank < 4; bank++) begin : record_fields
    assign record_dst_en[bank] = record_data[bank][0];
    assign record_old_tag[bank] = record_data[bank][14:7];
    assign record_branch[bank] = record_data[bank][29];
    assign record_store[bank] = record_data[bank][30];
  end

  // Count the leading run of done ops
  always_comb begin
    window_used = allocation_pointer - commit_pointer;
    for (int slot = 0; slot < 4; slot++) begin
      slot_ready[slot] = 8'(slot) < window_used && slot_done[slot] && !slot_exc[slot];
    end
    if (exception_active || !slot_ready[0]) begin
      commit_ops = 3'd0;
    end else if (!slot_ready[1]) begin
      commit_ops = 3'd1;
    end else if (!slot_ready[2]) begin
      commit_ops = 3'd2;
    end else if (!slot_ready[3]) begin
      commit_ops = 3'd3;
    end else begin
      commit_ops = 3'd4;
    end
    for (int slot = 0; slot < 4; slot++) begin
      commit_mask[slot] = 3'(slot) < commit_ops;
    end
    exception_detect = window_used != 8'd0 && slot_done[0] && slot_exc[0] && !exception_active;
  end

  // Read the records of committing ops
  // Only committing banks are read, because a word just outside the run may be written by
  // rename at the same edge. The faulting op's record is read for its checkpoint number.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] slot;
      slot = 2'(bank) - commit_pointer[1:0];
      record_read[bank] = commit_mask[slot] || (exception_detect && slot == 2'd0);
    end
  end

  // Commit pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pointer <= '0;
      retire_mask <= '0;
      commit_count <= '0;
    end else begin
      commit_pointer <= commit_pointer + 8'(commit_ops);
      retire_mask <= commit_mask;
      commit_count <= commit_ops;
    end
  end

  always_ff @(posedge clk) begin
    retire_base <= commit_pointer;
  end

  // Free old tags and report stores one cycle later
  always_comb begin
    release_count = '0;
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] bank;
      bank = retire_base[1:0] + 2'(slot);
      if (retire_mask[slot] && record_branch[bank]) begin
        release_count = release_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_valid <= '0;
      stc_valid <= '0;
      stc_seq <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [1:0] bank;
        bank = retire_base[1:0] + 2'(slot);
        freed_valid[slot] <= retire_mask[slot] && record_dst_en[bank];
        stc_valid[slot] <= retire_mask[slot] && record_store[bank];
        stc_seq[slot*8 +: 8] <= retire_base + 8'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] bank;
      bank = retire_base[1:0] + 2'(slot);
      freed_tag[slot] <= record_old_tag[bank];
    end
  end

endmodule
