// Completion scoreboard

module rcu_scoreboard #(
  parameter int WINDOW = 128
) (
  input  logic             clk,
  input  logic             reset,

  input  logic [5:0]       report_valid,
  input  logic [5:0][7:0]  report_seq,
  input  logic [5:0]       report_exc,
  input  logic [5:0][4:0]  report_cause,

  input  logic [7:0]       commit_pointer,
  input  logic [7:0]       allocation_pointer,

  input  logic             clear,
  input  logic [2:0]       clear_count,

  output logic [3:0]       slot_done,
  output logic [3:0]       slot_exc,
  output logic [4:0]       head_cause,
  output logic [2:0]       stale_count
);

  localparam int INDEX_BITS = $clog2(WINDOW);

  logic [WINDOW-1:0]       done;
  logic [WINDOW-1:0]       exc;
  logic [WINDOW-1:0][4:0]  cause;

  logic [5:0]              accepted;
  logic [WINDOW-1:0]       hit;
  logic [WINDOW-1:0]       hit_exc;
  logic [WINDOW-1:0][4:0]  hit_cause;
  logic [WINDOW-1:0]       cleared;
  logic [WINDOW-1:0]       allocation_select;
  logic [2:0]              dropped;
  logic [5:0][INDEX_BITS-1:0] report_index;

  for (genvar port = 0; port < 6; port++) begin : report_indices
    assign report_index[port] = report_seq[port][INDEX_BITS-1:0];
  end

  // Filter reports against the window
  always_comb begin
    logic [7:0] window_used;
    window_used = allocation_pointer - commit_pointer;
    dropped = '0;
    for (int port = 0; port < 6; port++) begin
      logic [7:0] age;
      age = report_seq[port] - commit_pointer;
      accepted[port] = report_valid[port] && age < window_used;
      if (report_valid[port] && !accepted[port]) begin
        dropped = dropped + 3'd1;
      end
    end
  end

  // Decode accepted reports to entries
  // Two ports on one entry only happens with faulty queues, and then the higher port wins.
  always_comb begin
    hit = '0;
    hit_exc = '0;
    hit_cause = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      for (int port = 0; port < 6; port++) begin
        if (accepted[port] && report_index[port] == INDEX_BITS'(entry)) begin
          hit[entry] = 1'b1;
          hit_exc[entry] = report_exc[port];
          hit_cause[entry] = report_cause[port];
        end
      end
    end
  end

  // Clear the entries that rename allocates
  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      allocation_select[entry] = allocation_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry);
    end
    for (int entry = 0; entry < WINDOW; entry++) begin
      cleared[entry] = clear && (
          allocation_select[entry]
          || (clear_count > 3'd1 && allocation_select[(entry + WINDOW - 1) % WINDOW])
          || (clear_count > 3'd2 && allocation_select[(entry + WINDOW - 2) % WINDOW])
          || (clear_count > 3'd3 && allocation_select[(entry + WINDOW - 3) % WINDOW]));
    end
  end

  // Entry flops
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= '0;
    end else begin
      for (int entry = 0; entry < WINDOW; entry++) begin
        if (cleared[entry]) begin
          done[entry] <= 1'b0;
        end else if (hit[entry]) begin
          done[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (hit[entry]) begin
        exc[entry] <= hit_exc[entry];
        cause[entry] <= hit_cause[entry];
      end
    end
  end

  // Read four entries at the commit pointer
  // Each bank is a 32:1 mux on the pointer word, then the banks rotate into commit order.
  always_comb begin
    logic [3:0]       bank_done;
    logic [3:0]       bank_exc;
    logic [3:0][4:0]  bank_cause;
    logic [INDEX_BITS-3:0] base_word;
    base_word = commit_pointer[INDEX_BITS-1:2];
    for (int bank = 0; bank < 4; bank++) begin
      logic [INDEX_BITS-3:0] word;
      logic [INDEX_BITS-1:0] entry;
      word = base_word + ((2'(bank) < commit_pointer[1:0]) ? (INDEX_BITS-2)'(1) : '0);
      entry = {word, 2'(bank)};
      bank_done[bank] = done[entry];
      bank_exc[bank] = exc[entry];
      bank_cause[bank] = cause[entry];
    end
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] bank;
      bank = commit_pointer[1:0] + 2'(slot);
      slot_done[slot] = bank_done[bank];
      slot_exc[slot] = bank_exc[bank];
    end
    head_cause = bank_cause[commit_pointer[1:0]];
  end

  // Dropped report count
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_count <= '0;
    end else begin
      stale_count <= dropped;
    end
  end

endmodule
