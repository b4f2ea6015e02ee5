// SINGLE_COMMIT patch logic

// Every input is a net of the routed database: a register's QN (its value
// inverted) or the net now on a register's D or a macro pin. Each output
// takes over that D or macro pin. The CTRL side and the commit side lie far
// apart, so they are mapped as two modules that share no gate.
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

  single_commit_ctrl u_ctrl (
    .single_commit_qn (single_commit_qn),
    .core_reset_qn    (core_reset_qn),
    .presetn_core_qn  (presetn_core_qn),
    .pending_qn       (pending_qn),
    .write_core_qn    (write_core_qn),
    .address_core_qn  (address_core_qn),
    .write_data_2_qn  (write_data_2_qn),
    .read_data_2_d    (read_data_2_d),
    .single_commit_d  (single_commit_d),
    .read_data_2_next (read_data_2_next)
  );

  single_commit_cut u_cut (
    .single_commit_qn    (single_commit_qn),
    .core_reset_qn       (core_reset_qn),
    .walking_qn          (walking_qn),
    .commit_pointer_qn   (commit_pointer_qn),
    .commit_pointer_d    (commit_pointer_d),
    .retire_mask_d       (retire_mask_d),
    .commit_count_d      (commit_count_d),
    .record_read_enable  (record_read_enable),
    .commit_pointer_next (commit_pointer_next),
    .retire_mask_next    (retire_mask_next),
    .commit_count_next   (commit_count_next),
    .record_read_next    (record_read_next)
  );

endmodule

// CTRL bit 2 and its read-back, beside the other CTRL bits
module single_commit_ctrl (
  input  logic        single_commit_qn,
  input  logic        core_reset_qn,
  input  logic        presetn_core_qn,
  input  logic        pending_qn,
  input  logic        write_core_qn,
  input  logic [11:0] address_core_qn,
  input  logic        write_data_2_qn,
  input  logic        read_data_2_d,
  output logic        single_commit_d,
  output logic        read_data_2_next
);

  logic core_reset_tap_qn;
  logic core_reset;
  logic crossing_reset;
  logic ctrl_selected;
  logic ctrl_write;
  logic ctrl_read;

  // Tap the core reset beside its register
  // Its QN net already spans the block.
  BUFx2_ASAP7_75t_L core_reset_tap (
    .A (core_reset_qn),
    .Y (core_reset_tap_qn)
  );

  assign core_reset = !core_reset_tap_qn;
  assign crossing_reset = presetn_core_qn;

  // Decode the access as the APB block does
  assign ctrl_selected = ~address_core_qn == 12'h004;
  assign ctrl_write = !pending_qn && !write_core_qn && !core_reset && ctrl_selected;
  assign ctrl_read = !pending_qn && write_core_qn && !core_reset && ctrl_selected;

  // Load and read back bit 2
  assign single_commit_d = !core_reset && (ctrl_write ? !write_data_2_qn : !single_commit_qn);
  assign read_data_2_next = read_data_2_d || (!crossing_reset && ctrl_read && !single_commit_qn);

endmodule

// Commit cut to the oldest op
module single_commit_cut (
  input  logic       single_commit_qn,
  input  logic       core_reset_qn,
  input  logic       walking_qn,
  input  logic [7:0] commit_pointer_qn,
  input  logic [7:0] commit_pointer_d,
  input  logic [3:0] retire_mask_d,
  input  logic [1:0] commit_count_d,
  input  logic [3:0] record_read_enable,
  output logic [7:0] commit_pointer_next,
  output logic [3:1] retire_mask_next,
  output logic [1:0] commit_count_next,
  output logic [3:0] record_read_next
);

  logic       single_commit_tap_qn;
  logic       single_commit;
  logic       core_reset_tap_qn;
  logic       core_reset;
  logic [7:0] commit_pointer_tap_qn;
  logic [7:0] commit_pointer;
  logic [7:0] commit_pointer_kept;
  logic [7:0] commit_pointer_step;
  logic [7:0] commit_pointer_single;
  logic       commit_one;
  logic       commit_one_fanout;
  logic       commit_one_n;
  logic [3:0] record_read_allowed;

  // Tap the flop, the core reset and the pointer beside their registers
  // The flop stands with the other CTRL bits, away from the commit logic, and
  // the pointer's QN nets lie on the commit loop, so each carries one more
  // pin only.
  BUFx4f_ASAP7_75t_L single_commit_tap (
    .A (single_commit_qn),
    .Y (single_commit_tap_qn)
  );

  BUFx2_ASAP7_75t_L core_reset_tap (
    .A (core_reset_qn),
    .Y (core_reset_tap_qn)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : pointer_tap
    BUFx2_ASAP7_75t_L tap (
      .A (commit_pointer_qn[bit_index]),
      .Y (commit_pointer_tap_qn[bit_index])
    );
  end

  INVx3_ASAP7_75t_L single_commit_inverter (
    .A (single_commit_tap_qn),
    .Y (single_commit)
  );

  assign core_reset = !core_reset_tap_qn;
  assign commit_pointer = ~commit_pointer_tap_qn;

  // Retire mask bit 0 is the commit of the oldest op, reset included
  assign commit_one = retire_mask_d[0];

  // Step the pointer by the oldest op alone
  // Its commit arrives late, so it only steers the last two gates: the reset
  // and the increment are taken from the register first, and the released
  // pointer's D keeps one gate of its own.
  assign commit_pointer_kept = core_reset ? 8'd0 : commit_pointer;
  assign commit_pointer_step = core_reset ? 8'd0 : commit_pointer + 8'd1;

  BUFx4f_ASAP7_75t_L commit_one_buffer (
    .A (commit_one),
    .Y (commit_one_fanout)
  );

  INVx2_ASAP7_75t_L commit_one_inverter (
    .A (commit_one_fanout),
    .Y (commit_one_n)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : pointer
    AO22x1_ASAP7_75t_L single_step (
      .A1 (commit_one_fanout),
      .A2 (commit_pointer_step[bit_index]),
      .B1 (commit_one_n),
      .B2 (commit_pointer_kept[bit_index]),
      .Y  (commit_pointer_single[bit_index])
    );

    AO22x1_ASAP7_75t_L select (
      .A1 (single_commit),
      .A2 (commit_pointer_single[bit_index]),
      .B1 (single_commit_tap_qn),
      .B2 (commit_pointer_d[bit_index]),
      .Y  (commit_pointer_next[bit_index])
    );
  end

  // Clear the younger retire bits and count one
  assign retire_mask_next = single_commit ? 3'd0 : retire_mask_d[3:1];
  assign commit_count_next = single_commit ? {1'b0, commit_one_fanout} : commit_count_d;

  // Read only the record of the oldest op, unless the walk reads
  // The read enable is late, so it passes one gate, beside the macro pin.
  for (genvar bank = 0; bank < 4; bank++) begin : record_read
    assign record_read_allowed[bank] = !single_commit || !walking_qn || commit_pointer[1:0] == 2'(bank);

    AND2x2_ASAP7_75t_L gate (
      .A (record_read_enable[bank]),
      .B (record_read_allowed[bank]),
      .Y (record_read_next[bank])
    );
  end

endmodule
