// Branch checkpoints

module rcu_checkpoint (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_enable,

  input  logic              allocate,
  output logic [5:0]        tail_index,
  output logic [5:0]        head_index,
  output logic [6:0]        live_count,
  output logic              full,
  input  logic [2:0]        release_count,

  input  logic              write,
  input  logic [5:0]        write_index,
  input  logic [7:0]        write_branch_seq,
  input  logic [8:0]        write_free_head,
  input  logic [3:0]        write_snapshot_lanes,
  input  logic [3:0][5:0]   write_snapshot_register,
  input  logic [3:0][7:0]   write_snapshot_tag,
  input  logic [63:0][7:0]  map,

  input  logic              read,
  input  logic [5:0]        read_index,
  output logic [63:0][7:0]  read_map,
  output logic [8:0]        read_free_head,
  output logic [7:0]        read_branch_seq,

  input  logic              tail_restore,
  input  logic [5:0]        tail_restore_index,
  input  logic              release_all,
  input  logic [5:0]        release_tail
);

  // Pointers carry a wrap bit so that 64 live checkpoints differ from none
  logic [6:0]        head;
  logic [6:0]        tail;
  logic [63:0][8:0]  free_heads;
  logic [63:0][7:0]  branch_seqs;
  logic [63:0][7:0]  snapshot;

  assign tail_index = tail[5:0];
  assign head_index = head[5:0];
  assign live_count = tail - head;
  assign full = live_count[6];

  logic [5:0]        restore_offset;

  assign restore_offset = tail_restore_index - head[5:0];

  // Round-robin pointers
  // A mispredict keeps its own checkpoint and frees every younger one. The new tail is
  // formed from the head so that the wrap bit stays right.
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
    end else if (release_all) begin
      head <= {1'b0, release_tail};
      tail <= {1'b0, release_tail};
    end else begin
      head <= head + 7'(release_count);
      if (tail_restore) begin
        tail <= head + 7'(restore_offset) + 7'd1;
      end else if (allocate) begin
        tail <= tail + 7'd1;
      end
    end
  end

  // Free-list head and branch number per checkpoint
  for (genvar index = 0; index < 64; index++) begin : checkpoint_entry
    logic       entry_clk;
    logic [8:0] free_head;
    logic [7:0] branch_seq;

    rcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == 6'(index)),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      free_head <= write_free_head;
      branch_seq <= write_branch_seq;
    end

    assign free_heads[index] = free_head;
    assign branch_seqs[index] = branch_seq;
  end

  assign read_free_head = free_heads[read_index];
  assign read_branch_seq = branch_seqs[read_index];

  // Map just after the branch lane
  // The map flops already hold the whole group, so each register written by a lane after
  // the branch takes the old tag of the first such lane instead.
  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      snapshot[entry] = map[entry];
      for (int lane = 3; lane >= 0; lane--) begin
        if (write_snapshot_lanes[lane] && write_snapshot_register[lane] == 6'(entry)) begin
          snapshot[entry] = write_snapshot_tag[lane];
        end
      end
    end
  end

  // Snapshot macros, eight registers each
  for (genvar macro = 0; macro < 8; macro++) begin : snapshot_bank
    rcu_sram_64x64 u_sram (
      .clk           (clk),
      .read_enable   (read),
      .read_address  (read_index),
      .read_data     (read_map[macro*8 +: 8]),
      .write_enable  (write),
      .write_address (write_index),
      .write_data    (snapshot[macro*8 +: 8])
    );
  end

endmodule
