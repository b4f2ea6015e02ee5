// Hebe-RCU four-state reset check
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 0.588;
  localparam real APB_HALF_NS = 5.0;
  localparam int RESET_APB_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 400;

  // Outputs become defined in the third core cycle after rst_n falls, behind the reset pipeline.
  localparam int RESET_LATENCY = 3;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          apb_pclk = 1'b0;
  logic          apb_presetn = 1'b0;
  logic          scan_en = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;
  logic [3:0]    dec_valid = '0;
  logic          dec_ready;
  logic [23:0]   dec_src1 = '0;
  logic [3:0]    dec_src1_en = '0;
  logic [23:0]   dec_src2 = '0;
  logic [3:0]    dec_src2_en = '0;
  logic [23:0]   dec_dst = '0;
  logic [3:0]    dec_dst_en = '0;
  logic [3:0]    dec_branch = '0;
  logic [3:0]    dec_store = '0;
  logic [11:0]   dec_queue = '0;
  logic [127:0]  dec_payload = '0;
  logic [183:0]  dec_pc = '0;
  logic          dec_flush;
  logic [7:0]    dec_flush_seq;
  logic [3:0]    ren_valid;
  logic          ren_ready = 1'b0;
  logic [31:0]   ren_seq;
  logic [31:0]   ren_src1_tag;
  logic [31:0]   ren_src2_tag;
  logic [31:0]   ren_dst_tag;
  logic [3:0]    ren_src1_en;
  logic [3:0]    ren_src2_en;
  logic [3:0]    ren_dst_en;
  logic [3:0]    ren_branch;
  logic [3:0]    ren_store;
  logic [11:0]   ren_queue;
  logic [23:0]   ren_ckpt;
  logic [127:0]  ren_payload;
  logic [5:0]    sq_valid;
  logic [7:0]    sq_seq_q0;
  logic [7:0]    sq_seq_q1;
  logic [7:0]    sq_seq_q2;
  logic [7:0]    sq_seq_q3;
  logic [7:0]    sq_seq_q4;
  logic [7:0]    sq_seq_q5;
  logic          sq_trap_valid;
  logic [4:0]    sq_trap_cause;
  logic [7:0]    sq_trap_seq;
  logic [45:0]   sq_trap_pc;
  logic [5:0]    cmp_valid = '0;
  logic [47:0]   cmp_seq = '0;
  logic [5:0]    cmp_exc = '0;
  logic [29:0]   cmp_cause = '0;
  logic [5:0]    cmp_mispredict = '0;
  logic [35:0]   cmp_ckpt = '0;
  logic [3:0]    stc_valid;
  logic [31:0]   stc_seq;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  hebe_rcu dut (.*);

  always #(CORE_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) apb_pclk = ~apb_pclk;

  // Checked outputs
  localparam int CHECKS = 16;
  localparam int DEC_READY = 0;
  localparam int DEC_FLUSH = 1;
  localparam int REN_VALID = 2;
  localparam int SQ_VALID = 3;
  localparam int SQ_TRAP_VALID = 4;
  localparam int STC_VALID = 5;
  localparam int APB_PREADY = 6;
  localparam int APB_PSLVERR = 7;
  localparam int APB_PRDATA = 8;
  localparam int DEC_FLUSH_SEQ = 9;
  localparam int REN_LANE = 10;
  localparam int REN_TAGS = 11;
  localparam int SQ_SEQ = 12;
  localparam int SQ_TRAP = 13;
  localparam int STC_SEQ = 14;
  localparam int APB_READ = 15;

  string check_name [CHECKS];
  string check_when [CHECKS];
  int    checked [CHECKS];
  int    unknown [CHECKS];
  bit    core_checking = 1'b0;
  bit    apb_checking = 1'b0;
  int    core_cycle = 0;
  int    failures = 0;

  task automatic describe(input int index, input string name, input string when);
    check_name[index] = name;
    check_when[index] = when;
  endtask

  initial begin
    describe(DEC_READY, "dec_ready", "always");
    describe(DEC_FLUSH, "dec_flush", "always");
    describe(REN_VALID, "ren_valid", "always");
    describe(SQ_VALID, "sq_valid", "always");
    describe(SQ_TRAP_VALID, "sq_trap_valid", "always");
    describe(STC_VALID, "stc_valid", "always");
    describe(APB_PREADY, "apb_pready", "always");
    describe(APB_PSLVERR, "apb_pslverr", "always");
    describe(APB_PRDATA, "apb_prdata", "always");
    describe(DEC_FLUSH_SEQ, "dec_flush_seq", "dec_flush");
    describe(REN_LANE, "ren_seq,ckpt,flags", "ren_valid lane");
    describe(REN_TAGS, "ren_*_tag", "lane and its _en");
    describe(SQ_SEQ, "sq_seq_q0..q5", "sq_valid bit");
    describe(SQ_TRAP, "sq_trap_cause,seq,pc", "sq_trap_valid");
    describe(STC_SEQ, "stc_seq", "stc_valid slot");
    describe(APB_READ, "apb_prdata", "apb_pready");
  end

  task automatic note(input int index, input bit bad);
    checked[index]++;
    if (bad) begin
      if (unknown[index] == 0)
        $display("xcheck: %s unknown at %0.3f ns (core cycle %0d)", check_name[index], $realtime, core_cycle);
      unknown[index]++;
    end
  endtask

  // Check the core outputs before each rising edge
  // Icarus reports a concatenation that holds an indexed part select as unknown, so the qualified
  // fields are copied to variables first.
  logic [53:0] lane_fields;
  logic [7:0]  tag;
  logic [47:0] squash_fields;
  logic [58:0] trap_fields;

  always @(negedge clk) begin
    if (core_checking) begin
      note(DEC_READY, $isunknown(dec_ready));
      note(DEC_FLUSH, $isunknown(dec_flush));
      note(REN_VALID, $isunknown(ren_valid));
      note(SQ_VALID, $isunknown(sq_valid));
      note(SQ_TRAP_VALID, $isunknown(sq_trap_valid));
      note(STC_VALID, $isunknown(stc_valid));
      if (dec_flush === 1'b1)
        note(DEC_FLUSH_SEQ, $isunknown(dec_flush_seq));
      for (int lane = 0; lane < 4; lane++) begin
        if (ren_valid[lane] === 1'b1) begin
          lane_fields = {ren_seq[lane*8 +: 8], ren_ckpt[lane*6 +: 6], ren_src1_en[lane], ren_src2_en[lane],
                         ren_dst_en[lane], ren_branch[lane], ren_store[lane], ren_queue[lane*3 +: 3],
                         ren_payload[lane*32 +: 32]};
          note(REN_LANE, $isunknown(lane_fields));
          tag = ren_src1_tag[lane*8 +: 8];
          if (ren_src1_en[lane] === 1'b1)
            note(REN_TAGS, $isunknown(tag));
          tag = ren_src2_tag[lane*8 +: 8];
          if (ren_src2_en[lane] === 1'b1)
            note(REN_TAGS, $isunknown(tag));
          tag = ren_dst_tag[lane*8 +: 8];
          if (ren_dst_en[lane] === 1'b1)
            note(REN_TAGS, $isunknown(tag));
        end
        tag = stc_seq[lane*8 +: 8];
        if (stc_valid[lane] === 1'b1)
          note(STC_SEQ, $isunknown(tag));
      end
      squash_fields = {sq_seq_q0, sq_seq_q1, sq_seq_q2, sq_seq_q3, sq_seq_q4, sq_seq_q5};
      if (sq_valid !== 6'b0)
        note(SQ_SEQ, $isunknown(squash_fields));
      trap_fields = {sq_trap_cause, sq_trap_seq, sq_trap_pc};
      if (sq_trap_valid === 1'b1)
        note(SQ_TRAP, $isunknown(trap_fields));
    end
  end

  // Check the APB outputs before each rising edge
  always @(negedge apb_pclk) begin
    if (apb_checking) begin
      note(APB_PREADY, $isunknown(apb_pready));
      note(APB_PSLVERR, $isunknown(apb_pslverr));
      note(APB_PRDATA, $isunknown(apb_prdata));
      if (apb_pready === 1'b1)
        note(APB_READ, $isunknown(apb_prdata));
    end
  end

  // Traffic seen at the ports
  localparam int MAX_OPS = 64;
  logic [7:0] op_seq [MAX_OPS];
  logic [5:0] op_ckpt [MAX_OPS];
  int renamed = 0;
  int flushes = 0;
  int traps = 0;
  int stores = 0;
  int apb_ends = 0;

  always @(posedge clk) begin
    core_cycle++;
    for (int lane = 0; lane < 4; lane++) begin
      if (ren_valid[lane] === 1'b1 && ren_ready && renamed < MAX_OPS) begin
        op_seq[renamed] = ren_seq[lane*8 +: 8];
        op_ckpt[renamed] = ren_ckpt[lane*6 +: 6];
        renamed++;
      end
      if (stc_valid[lane] === 1'b1)
        stores++;
    end
    if (dec_flush === 1'b1)
      flushes++;
    if (sq_trap_valid === 1'b1)
      traps++;
  end

  always @(posedge apb_pclk) begin
    if (apb_pready === 1'b1)
      apb_ends++;
  end

  task automatic timeout(input string what);
    $display("xcheck: timeout waiting for %s", what);
    failures++;
  endtask

  // Present one group and hold it until it transfers
  task automatic send_group(input int first_register, input logic [3:0] branch, input logic [3:0] store);
    int waited = 0;
    @(negedge clk);
    dec_valid = 4'b1111;
    dec_dst_en = 4'b1111;
    dec_src1_en = 4'b1111;
    dec_src2_en = 4'b0101;
    dec_branch = branch;
    dec_store = store;
    for (int lane = 0; lane < 4; lane++) begin
      dec_dst[lane*6 +: 6] = 6'(first_register + lane);
      dec_src1[lane*6 +: 6] = 6'(first_register + lane + 1);
      dec_src2[lane*6 +: 6] = 6'(first_register + lane + 7);
      dec_queue[lane*3 +: 3] = 3'(lane);
      dec_payload[lane*32 +: 32] = 32'(first_register * 4 + lane);
      dec_pc[lane*46 +: 46] = 46'((first_register + lane) * 4);
    end
    while (dec_ready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited == TIMEOUT_CYCLES)
      timeout("dec_ready");
    @(negedge clk);
    dec_valid = '0;
  endtask

  // Report ops at completion ports 0 to 3, one per port in one cycle
  task automatic complete(input int first, input int count, input int exception_op, input int mispredict_op);
    @(negedge clk);
    for (int port = 0; port < count; port++) begin
      cmp_valid[port] = 1'b1;
      cmp_seq[port*8 +: 8] = op_seq[first + port];
      cmp_ckpt[port*6 +: 6] = op_ckpt[first + port];
      cmp_exc[port] = first + port == exception_op;
      cmp_cause[port*5 +: 5] = first + port == exception_op ? 5'd9 : 5'd0;
      cmp_mispredict[port] = first + port == mispredict_op;
    end
    @(negedge clk);
    cmp_valid = '0;
    cmp_exc = '0;
    cmp_mispredict = '0;
  endtask

  task automatic wait_renamed(input int count);
    int waited = 0;
    while (renamed < count && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited == TIMEOUT_CYCLES)
      timeout("renamed ops");
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge apb_pclk);
      waited++;
    end
    if (waited == TIMEOUT_CYCLES)
      timeout("apb_pready");
    $display("xcheck: APB %0s %h ends, prdata %h, pslverr %b", write ? "write" : "read", address, apb_prdata,
             apb_pslverr);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Reset both domains with every other input low
  initial begin
    $display("xcheck: rst_n and apb_presetn low for %0d APB cycles", RESET_APB_CYCLES);
    repeat (RESET_LATENCY) @(posedge clk);
    core_checking = 1'b1;
    @(posedge apb_pclk);
    apb_checking = 1'b1;
    repeat (RESET_APB_CYCLES - 1) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // Idle
    idle(40);
    ren_ready = 1'b1;
    $display("xcheck: idle done, dec_ready %b", dec_ready);

    // Rename four groups and commit them
    send_group(1, 4'b0000, 4'b1000);
    send_group(5, 4'b0100, 4'b1000);
    send_group(9, 4'b0000, 4'b1000);
    send_group(13, 4'b0000, 4'b1000);
    wait_renamed(16);
    for (int first = 0; first < 16; first += 4)
      complete(first, 4, -1, -1);
    idle(20);
    $display("xcheck: %0d ops renamed, %0d store commits", renamed, stores);

    // Mispredict the branch of a new group
    send_group(20, 4'b0001, 4'b0000);
    send_group(24, 4'b0000, 4'b0000);
    wait_renamed(24);
    complete(16, 1, -1, 16);
    idle(20);
    $display("xcheck: mispredict done, %0d flushes", flushes);

    // Raise an exception on the second op of a group
    send_group(30, 4'b0000, 4'b0000);
    wait_renamed(28);
    complete(24, 2, 25, -1);
    idle(60);
    $display("xcheck: exception done, %0d traps", traps);

    // Access the registers
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h004, 32'h2);
    apb_access(1'b0, 12'h014, '0);
    idle(40);

    // Report
    $display("xcheck: traffic renamed %0d flushes %0d traps %0d stores %0d apb %0d", renamed, flushes, traps, stores,
             apb_ends);
    for (int index = 0; index < CHECKS; index++)
      $display("xcheck: result %-22s %-17s %6d %6d", check_name[index], check_when[index], checked[index],
               unknown[index]);
    $display("xcheck: timeouts %0d", failures);
    $finish;
  end

endmodule
