// Physical tag free list

module rcu_free_list (
  input  logic             clk,
  input  logic             reset,

  output logic [3:0][7:0]  next_tags,
  output logic [8:0]       free_count,
  output logic             prefetch_stale,

  input  logic             allocate,
  input  logic [2:0]       allocate_count,
  input  logic [2:0]       checkpoint_count,
  output logic [8:0]       checkpoint_head,

  input  logic [3:0]       freed_valid,
  input  logic [3:0][7:0]  freed_tag,

  input  logic             restore,
  input  logic [8:0]       restore_head,
  input  logic             step_back,
  input  logic [2:0]       step_back_count
);

  localparam int DEPTH = 192;
  localparam int WORDS = DEPTH / 4;

  // Pointers are {wrap, position} with the position in 0..191. Entries are banked four
  // ways by position, so four consecutive positions always fall in different banks.
  logic [8:0]                   head;
  logic [8:0]                   tail;
  logic [3:0][5:0]              bank_read_word;
  logic [3:0][7:0]              bank_tag;
  logic [3:0][7:0]              ahead_tags;
  logic [7:0][7:0]              candidates;
  logic [3:0][7:0]              compact_tags;
  logic [2:0]                   compact_count;
  logic [3:0]                   bank_write;
  logic [3:0][5:0]              bank_write_word;
  logic [3:0][7:0]              bank_write_tag;

  function automatic logic [8:0] advance(input logic [8:0] pointer, input logic [2:0] amount);
    logic [8:0] sum;
    sum = {1'b0, pointer[7:0]} + 9'(amount);
    if (sum >= 9'(DEPTH)) begin
      return {~pointer[8], 8'(sum - 9'(DEPTH))};
    end
    return {pointer[8], sum[7:0]};
  endfunction

  function automatic logic [8:0] retreat(input logic [8:0] pointer, input logic [2:0] amount);
    if (pointer[7:0] < 8'(amount)) begin
      return {~pointer[8], 8'(9'(DEPTH) + {1'b0, pointer[7:0]} - 9'(amount))};
    end
    return {pointer[8], pointer[7:0] - 8'(amount)};
  endfunction

  function automatic logic [5:0] word_after(input logic [5:0] word, input logic [1:0] amount);
    logic [6:0] sum;
    sum = {1'b0, word} + 7'(amount);
    return sum >= 7'(WORDS) ? 6'(sum - 7'(WORDS)) : sum[5:0];
  endfunction

  // Free count and checkpoint head
  always_comb begin
    if (tail[8] == head[8]) begin
      free_count = {1'b0, tail[7:0] - head[7:0]};
    end else begin
      free_count = 9'(DEPTH) + {1'b0, tail[7:0]} - {1'b0, head[7:0]};
    end
    checkpoint_head = advance(head, checkpoint_count);
  end

  // Read the four entries behind the prefetched ones
  // After a head restore or step-back the prefetch flops are stale, so the same read port
  // fetches head+0..3 instead and rename waits one cycle.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] skip;
      skip = 2'(!prefetch_stale) + ((2'(bank) < head[1:0]) ? 2'd1 : 2'd0);
      bank_read_word[bank] = word_after(head[7:2], skip);
    end
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] bank;
      bank = head[1:0] + 2'(slot);
      ahead_tags[slot] = bank_tag[bank];
    end
    candidates = {ahead_tags, next_tags};
  end

  // Prefetch flops
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < 4; slot++) begin
        next_tags[slot] <= 8'(64 + slot);
      end
    end else if (prefetch_stale) begin
      next_tags <= ahead_tags;
    end else if (allocate) begin
      for (int slot = 0; slot < 4; slot++) begin
        next_tags[slot] <= candidates[3'(slot) + allocate_count];
      end
    end
  end

  // Head pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      prefetch_stale <= 1'b0;
    end else if (restore) begin
      head <= restore_head;
      prefetch_stale <= 1'b1;
    end else if (step_back) begin
      head <= retreat(head, step_back_count);
      prefetch_stale <= 1'b1;
    end else begin
      if (allocate) begin
        head <= advance(head, allocate_count);
      end
      prefetch_stale <= 1'b0;
    end
  end

  // Compact freed tags in commit order
  always_comb begin
    compact_tags = '0;
    compact_count = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (freed_valid[slot]) begin
        compact_tags[compact_count[1:0]] = freed_tag[slot];
        compact_count = compact_count + 3'd1;
      end
    end
  end

  // Spread them over the banks from the tail
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - tail[1:0];
      bank_write[bank] = 3'(offset) < compact_count;
      bank_write_word[bank] = word_after(tail[7:2], (2'(bank) < tail[1:0]) ? 2'd1 : 2'd0);
      bank_write_tag[bank] = compact_tags[offset];
    end
  end

  // Tail pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= {1'b1, 8'd0};
    end else begin
      tail <= advance(tail, compact_count);
    end
  end

  // Entry banks, tags 64 to 255 in order after reset
  for (genvar bank = 0; bank < 4; bank++) begin : entry_bank
    logic [WORDS-1:0][7:0] entries;

    always_ff @(posedge clk) begin
      if (reset) begin
        for (int word = 0; word < WORDS; word++) begin
          entries[word] <= 8'(64 + 4 * word + bank);
        end
      end else begin
        for (int word = 0; word < WORDS; word++) begin
          if (bank_write[bank] && bank_write_word[bank] == 6'(word)) begin
            entries[word] <= bank_write_tag[bank];
          end
        end
      end
    end

    assign bank_tag[bank] = entries[bank_read_word[bank]];
  end

endmodule
