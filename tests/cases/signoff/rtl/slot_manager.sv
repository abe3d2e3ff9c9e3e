// Excerpt of slot_manager: the block that holds the pass descriptor.
module slot_manager (
  input  logic         clk,
  input  logic         grant,
  output logic         grant_slot,
  output logic [15:0]  grant_pass,
  output logic [5:0]   grant_width64,
  output logic [15:0]  grant_length,
  output logic         grant_bank,
  output logic         grant_two_sets,
  output logic [31:0]  grant_layer_map,
  output logic [54:0]  grant_cv,
  output logic [54:0]  grant_ch
);

  always_ff @(posedge clk) begin
    if (grant) begin
      grant_slot      <= 1'b0;
      grant_pass      <= '0;
      grant_width64   <= '0;
      grant_length    <= '0;
      grant_bank      <= 1'b0;
      grant_two_sets  <= 1'b0;
      grant_layer_map <= '0;
      grant_cv        <= '0;
      grant_ch        <= '0;
    end
  end

endmodule
