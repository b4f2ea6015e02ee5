// Withdrawn checkpoint macro

module withdrawn_macro (clk, write_enable, address, write_data, read_data);

  input          clk;
  input          write_enable;
  input  [5:0]   address;
  input  [255:0] write_data;
  output [255:0] read_data;

  fakeram7_64x256 u_snapshot (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
