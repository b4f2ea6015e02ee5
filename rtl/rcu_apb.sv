// APB registers and clock crossing

module rcu_apb (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_enable,
  output logic        hold,
  input  logic [2:0]  commit_count,
  input  logic [2:0]  rename_count,
  input  logic        mispredict_event,
  input  logic        exception_event,
  input  logic [2:0]  stale_count,
  input  logic        multi_branch_event,
  input  logic [7:0]  commit_pointer,
  input  logic [7:0]  allocation_pointer,
  input  logic [6:0]  live_checkpoints,
  input  logic [8:0]  free_tags,
  input  logic        window_empty,
  input  logic        recovering,
  input  logic [7:0]  trap_seq,
  input  logic [4:0]  trap_cause
);

  // Register map
  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL    = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h008;
  localparam logic [11:0] ADDRESS_WINDOW  = 12'h00C;
  localparam logic [11:0] ADDRESS_FREE    = 12'h010;
  localparam logic [11:0] ADDRESS_COMMITS = 12'h014;
  localparam logic [11:0] ADDRESS_RENAMES = 12'h018;
  localparam logic [11:0] ADDRESS_MISPRED = 12'h01C;
  localparam logic [11:0] ADDRESS_EXCEPT  = 12'h020;
  localparam logic [11:0] ADDRESS_STALE   = 12'h024;
  localparam logic [11:0] ADDRESS_TRAP    = 12'h028;
  localparam logic [31:0] ID_VALUE        = 32'h4852_4355;

  // APB side
  logic        apb_reset;
  logic        request;
  logic        acknowledge_apb;
  logic        start;
  logic        finish;
  logic [11:0] hold_address;
  logic [31:0] hold_write_data;
  logic        hold_write;
  logic        transfer_done;
  logic [31:0] read_data_apb;
  logic        error_apb;

  // Core side
  logic        presetn_apb;
  logic        presetn_core;
  logic        crossing_reset;
  logic        request_core;
  logic        acknowledge;
  logic        capture;
  logic        pending;
  logic        access_clk;
  logic        access_clock_enable;
  logic [11:0] address_core;
  logic [31:0] write_data_core;
  logic        write_core;
  logic [31:0] read_data_core;
  logic        error_core;
  logic [31:0] register_value;
  logic        address_valid;
  logic        read_only;
  logic        access_error;
  logic        write_strobe;

  // Registers
  logic        count_enable;
  logic        multi_branch;
  logic [7:0]  trap_seq_q;
  logic [4:0]  trap_cause_q;
  logic        counter_clk;
  logic        counter_clock_enable;
  logic [31:0] commits;
  logic [31:0] renames;
  logic [31:0] mispredicts;
  logic [31:0] exceptions;
  logic [31:0] stale_reports;

  assign apb_reset = !apb_presetn;

  rcu_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .reset    (apb_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_apb)
  );

  // Open an access once the previous acknowledge has dropped
  assign start = apb_psel && apb_penable && !request && !acknowledge_apb && !transfer_done;
  assign finish = request && acknowledge_apb;

  // Clear the hold registers at reset as well. After a short APB reset the
  // core side may still see the old request once, and must then read ID.
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      request         <= 1'b0;
      hold_address    <= '0;
      hold_write_data <= '0;
      hold_write      <= 1'b0;
    end else if (start) begin
      request         <= 1'b1;
      hold_address    <= apb_paddr;
      hold_write_data <= apb_pwdata;
      hold_write      <= apb_pwrite;
    end else if (finish) begin
      request         <= 1'b0;
    end
  end

  // End the transfer from the core-side result
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      transfer_done <= 1'b0;
      read_data_apb <= '0;
      error_apb     <= 1'b0;
    end else begin
      transfer_done <= finish;
      read_data_apb <= finish ? read_data_core : '0;
      error_apb     <= finish && error_core;
    end
  end

  // The result flops clear only at the edge after apb_presetn falls, so the
  // outputs are masked with it to keep apb_pready low for the whole reset.
  assign apb_pready  = transfer_done && apb_presetn;
  assign apb_prdata  = apb_presetn ? read_data_apb : '0;
  assign apb_pslverr = error_apb && apb_presetn;

  // Register apb_presetn on its own clock before it crosses, so the port
  // keeps its APB budget and the crossing starts at a flop.
  always_ff @(posedge apb_pclk) begin
    presetn_apb <= apb_presetn;
  end

  // Core-side reset from apb_presetn
  rcu_sync u_presetn_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (presetn_apb),
    .sync_out (presetn_core)
  );

  assign crossing_reset = !presetn_core;

  rcu_sync u_request_sync (
    .clk      (clk),
    .reset    (crossing_reset),
    .async_in (request),
    .sync_out (request_core)
  );

  // Sequence capture, access and acknowledge
  assign capture = request_core && !acknowledge && !pending;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      pending     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      pending <= capture;
      if (pending)
        acknowledge <= 1'b1;
      else if (!request_core)
        acknowledge <= 1'b0;
    end
  end

  assign access_clock_enable = capture || pending || crossing_reset;

  rcu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_clock_enable),
    .scan_enable (scan_enable),
    .gated_clk   (access_clk)
  );

  // Take the held request, then keep the result until the next access
  always_ff @(posedge access_clk) begin
    if (crossing_reset) begin
      address_core    <= '0;
      write_data_core <= '0;
      write_core      <= 1'b0;
      read_data_core  <= '0;
      error_core      <= 1'b0;
    end else begin
      if (capture) begin
        address_core    <= hold_address;
        write_data_core <= hold_write_data;
        write_core      <= hold_write;
      end
      if (pending) begin
        read_data_core <= (write_core || access_error) ? '0 : register_value;
        error_core     <= access_error;
      end
    end
  end

  // Decode the address
  always_comb begin
    register_value = '0;
    address_valid  = 1'b1;
    read_only      = 1'b0;
    case (address_core)
      ADDRESS_ID: begin
        register_value = ID_VALUE;
        read_only      = 1'b1;
      end
      ADDRESS_CTRL: begin
        register_value = {30'd0, count_enable, hold};
      end
      ADDRESS_STATUS: begin
        register_value = {22'd0, recovering, window_empty, 7'd0, multi_branch};
      end
      ADDRESS_WINDOW: begin
        register_value = {9'd0, live_checkpoints, allocation_pointer, commit_pointer};
        read_only      = 1'b1;
      end
      ADDRESS_FREE: begin
        register_value = {23'd0, free_tags};
        read_only      = 1'b1;
      end
      ADDRESS_COMMITS: begin
        register_value = commits;
      end
      ADDRESS_RENAMES: begin
        register_value = renames;
      end
      ADDRESS_MISPRED: begin
        register_value = mispredicts;
      end
      ADDRESS_EXCEPT: begin
        register_value = exceptions;
      end
      ADDRESS_STALE: begin
        register_value = stale_reports;
      end
      ADDRESS_TRAP: begin
        register_value = {19'd0, trap_cause_q, trap_seq_q};
        read_only      = 1'b1;
      end
      default: begin
        address_valid = 1'b0;
      end
    endcase
  end

  // Refuse every access while the core is in reset
  assign access_error = core_reset || !address_valid || (write_core && read_only);
  assign write_strobe = pending && write_core && !access_error;

  // Control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold         <= 1'b0;
      count_enable <= 1'b1;
    end else if (write_strobe && address_core == ADDRESS_CTRL) begin
      hold         <= write_data_core[0];
      count_enable <= write_data_core[1];
    end
  end

  // Keep a new event when a clear meets it
  always_ff @(posedge clk) begin
    if (core_reset)
      multi_branch <= 1'b0;
    else if (multi_branch_event)
      multi_branch <= 1'b1;
    else if (write_strobe && address_core == ADDRESS_STATUS && write_data_core[0])
      multi_branch <= 1'b0;
  end

  // Trap report
  always_ff @(posedge clk) begin
    if (core_reset) begin
      trap_seq_q   <= '0;
      trap_cause_q <= '0;
    end else if (exception_event) begin
      trap_seq_q   <= trap_seq;
      trap_cause_q <= trap_cause;
    end
  end

  // Counters
  // The gate stays open during core_reset because the counters clear through it.
  assign counter_clock_enable = count_enable || pending || core_reset;

  rcu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_clock_enable),
    .scan_enable (scan_enable),
    .gated_clk   (counter_clk)
  );

  // Let a write win over the count of its cycle
  always_ff @(posedge counter_clk) begin
    if (core_reset) begin
      commits       <= '0;
      renames       <= '0;
      mispredicts   <= '0;
      exceptions    <= '0;
      stale_reports <= '0;
    end else begin
      if (write_strobe && address_core == ADDRESS_COMMITS)
        commits <= write_data_core;
      else if (count_enable)
        commits <= commits + 32'(commit_count);

      if (write_strobe && address_core == ADDRESS_RENAMES)
        renames <= write_data_core;
      else if (count_enable)
        renames <= renames + 32'(rename_count);

      if (write_strobe && address_core == ADDRESS_MISPRED)
        mispredicts <= write_data_core;
      else if (count_enable)
        mispredicts <= mispredicts + 32'(mispredict_event);

      if (write_strobe && address_core == ADDRESS_EXCEPT)
        exceptions <= write_data_core;
      else if (count_enable)
        exceptions <= exceptions + 32'(exception_event);

      if (write_strobe && address_core == ADDRESS_STALE)
        stale_reports <= write_data_core;
      else if (count_enable)
        stale_reports <= stale_reports + 32'(stale_count);
    end
  end

endmodule
