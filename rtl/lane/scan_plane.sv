// One band-buffer plane, 1,024 words of six 4-bit pixel fields.
module scan_plane (
  input  logic        clk,
  input  logic        write,
  input  logic [9:0]  write_addr,
  input  logic [23:0] write_data,
  input  logic [9:0]  read_addr,
  output logic [23:0] read_data
);

  (* no_rw_check *)
  logic [23:0] mem [1024];

  // A read that meets a write to its own address in one clock is thrown away
  // by the engine's forwarding, so the block RAM collision result is left
  // undefined and no bypass logic is built.
  always_ff @(posedge clk) begin
    if (write)
      mem[write_addr] <= write_data;
    read_data <= mem[read_addr];
  end

endmodule
