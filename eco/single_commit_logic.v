// SINGLE_COMMIT patch logic

// Every input is a net of the routed database: a register's QN (its value
// inverted) or the net now on a register's D or a macro pin. Each output
// takes over that D or macro pin.
module single_commit_logic (
  input  logic        single_commit_qn,
  input  logic        core_reset_qn,
  input  logic        presetn_core_qn,
  input  logic        pending_qn,
  input  logic        write_core_qn,
  input  logic [11:0] address_core_qn,
  input  logic        write_data_2_qn,
  input  logic        walking_qn,
  input  logic [7:0]  commit_pointer_qn,
  input  logic [7:0]  commit_pointer_d,
  input  logic [3:0]  retire_mask_d,
  input  logic [1:0]  commit_count_d,
  input  logic [3:0]  record_read_enable,
  input  logic        read_data_2_d,
  output logic        single_commit_d,
  output logic [7:0]  commit_pointer_next,
  output logic [3:1]  retire_mask_next,
  output logic [1:0]  commit_count_next,
  output logic [3:0]  record_read_next,
  output logic        read_data_2_next
);

  logic       single_commit;
  logic       core_reset;
  logic       crossing_reset;
  logic [7:0] commit_pointer;
  logic       commit_one;
  logic       ctrl_selected;
  logic       ctrl_write;
  logic       ctrl_read;

  assign single_commit = !single_commit_qn;
  assign core_reset = !core_reset_qn;
  assign crossing_reset = presetn_core_qn;
  assign commit_pointer = ~commit_pointer_qn;

  // Retire mask bit 0 is the commit of the oldest op, reset included
  assign commit_one = retire_mask_d[0];

  // CTRL access, as the APB block decodes it
  assign ctrl_selected = ~address_core_qn == 12'h004;
  assign ctrl_write = !pending_qn && !write_core_qn && !core_reset && ctrl_selected;
  assign ctrl_read = !pending_qn && write_core_qn && !core_reset && ctrl_selected;

  // Bit 2 of CTRL
  assign single_commit_d = !core_reset && (ctrl_write ? !write_data_2_qn : single_commit);
  assign read_data_2_next = read_data_2_d || (!crossing_reset && ctrl_read && single_commit);

  // Commit at most the oldest op
  assign commit_pointer_next = !single_commit ? commit_pointer_d
                             : core_reset ? 8'd0
                             : commit_pointer + 8'(commit_one);
  assign retire_mask_next = single_commit ? 3'd0 : retire_mask_d[3:1];
  assign commit_count_next = single_commit ? {1'b0, commit_one} : commit_count_d;

  // Read only the record of the oldest op, unless the walk reads
  for (genvar bank = 0; bank < 4; bank++) begin : record_read
    assign record_read_next[bank] = record_read_enable[bank]
        && (!single_commit || !walking_qn || commit_pointer[1:0] == 2'(bank));
  end

endmodule
