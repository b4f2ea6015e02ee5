// Op record and PC banks

module rcu_op_store #(
  parameter int WINDOW = 128
) (
  input  logic              clk,

  input  logic [3:0]        write_valid,
  input  logic [3:0][7:0]   write_seq,
  input  logic [3:0][45:0]  write_record,
  input  logic [3:0][45:0]  write_pc,

  input  logic [7:0]        commit_pointer,
  input  logic [3:0]        commit_read,
  input  logic              pc_read,

  input  logic              walk_read,
  input  logic [7:0]        walk_seq,
  input  logic [3:0]        walk_bank_read,

  output logic [3:0][45:0]  record_data,
  output logic [3:0][45:0]  pc_data
);

  localparam int WORD_BITS = $clog2(WINDOW) - 2;
  localparam logic [7:0] WORD_MASK = 8'((1 << WORD_BITS) - 1);

  logic [3:0]        bank_write;
  logic [3:0][4:0]   bank_write_address;
  logic [3:0][45:0]  bank_write_record;
  logic [3:0][45:0]  bank_write_pc;
  logic [3:0]        bank_read;
  logic [3:0][4:0]   bank_read_address;
  logic [3:0][4:0]   commit_address;

  // Route lanes to banks by sequence number
  // A group's valid lanes hold consecutive numbers, so each bank gets at most one lane.
  always_comb begin
    bank_write = '0;
    bank_write_address = '0;
    bank_write_record = '0;
    bank_write_pc = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [7:0] seq;
        seq = write_seq[lane];
        if (write_valid[lane] && seq[1:0] == 2'(bank)) begin
          bank_write[bank] = 1'b1;
          bank_write_address[bank] = 5'((seq >> 2) & WORD_MASK);
          bank_write_record[bank] = write_record[lane];
          bank_write_pc[bank] = write_pc[lane];
        end
      end
    end
  end

  // Pick the read word of each bank
  // Commit reads the next op of each bank at or after the commit pointer. The walk reads
  // the four numbers ending at walk_seq.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] commit_offset;
      logic [1:0] walk_offset;
      logic [7:0] commit_seq;
      logic [7:0] walk_bank_seq;
      commit_offset = 2'(bank) - commit_pointer[1:0];
      walk_offset = walk_seq[1:0] - 2'(bank);
      commit_seq = commit_pointer + 8'(commit_offset);
      walk_bank_seq = walk_seq - 8'(walk_offset);
      commit_address[bank] = 5'((commit_seq >> 2) & WORD_MASK);
      if (walk_read) begin
        bank_read[bank] = walk_bank_read[bank];
        bank_read_address[bank] = 5'((walk_bank_seq >> 2) & WORD_MASK);
      end else begin
        bank_read[bank] = commit_read[bank];
        bank_read_address[bank] = commit_address[bank];
      end
    end
  end

  // Record and PC macros
  for (genvar bank = 0; bank < 4; bank++) begin : bank_macros
    rcu_sram_32x46 u_record (
      .clk           (clk),
      .read_enable   (bank_read[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (record_data[bank]),
      .write_enable  (bank_write[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_record[bank])
    );

    rcu_sram_32x46 u_pc (
      .clk           (clk),
      .read_enable   (pc_read && commit_pointer[1:0] == 2'(bank)),
      .read_address  (commit_address[bank]),
      .read_data     (pc_data[bank]),
      .write_enable  (bank_write[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_pc[bank])
    );
  end

endmodule
