// Rename map table

module rcu_map_table (
  input  logic              clk,
  input  logic              reset,

  input  logic [11:0][5:0]  read_register,
  output logic [11:0][7:0]  read_tag,

  input  logic [3:0]        rename_write,
  input  logic [3:0][5:0]   rename_register,
  input  logic [3:0][7:0]   rename_tag,

  input  logic [3:0]        walk_write,
  input  logic [3:0][5:0]   walk_register,
  input  logic [3:0][7:0]   walk_tag,

  input  logic              restore,
  input  logic [63:0][7:0]  restore_map,

  output logic [63:0][7:0]  map
);

  logic [63:0][7:0] map_next;
  logic [3:0]       write;
  logic [3:0][5:0]  write_register;
  logic [3:0][7:0]  write_tag;

  // Read ports
  always_comb begin
    for (int port = 0; port < 12; port++) begin
      read_tag[port] = map[read_register[port]];
    end
  end

  // Share the write ports between rename and the walk
  // Rename is held for the whole walk, so the two never write in one cycle. Port 3 wins in
  // both cases: the youngest rename lane, or the oldest op of a walk step.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      write[port] = rename_write[port] || walk_write[port];
      write_register[port] = walk_write[port] ? walk_register[port] : rename_register[port];
      write_tag[port] = walk_write[port] ? walk_tag[port] : rename_tag[port];
    end
  end

  // Next mapping per register
  // The restore mux is kept as the last level before the flops.
  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      map_next[entry] = map[entry];
      for (int port = 0; port < 4; port++) begin
        if (write[port] && write_register[port] == 6'(entry)) begin
          map_next[entry] = write_tag[port];
        end
      end
      if (restore) begin
        map_next[entry] = restore_map[entry];
      end
    end
  end

  // Map flops, register r on tag r after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < 64; entry++) begin
        map[entry] <= 8'(entry);
      end
    end else begin
      map <= map_next;
    end
  end

endmodule
