// Excerpt of the dispatcher: the block that takes the held pass descriptor.
module dispatcher (
  input  logic        clk,
  input  logic        take,
  input  logic        grant_slot,
  input  logic [15:0] grant_pass,
  input  logic [5:0]  grant_width64,
  input  logic [15:0] grant_length,
  input  logic        grant_bank,
  input  logic        grant_two_sets,
  input  logic [31:0] grant_layer_map,
  input  logic [54:0] grant_cv,
  input  logic [54:0] grant_ch
);

  logic        pass_slot, pass_bank, pass_two_sets;
  logic [31:0] pass_layer_map;
  logic [15:0] pass_number, pass_length;
  logic [5:0]  pass_width64;
  logic [54:0] pass_cv, pass_ch;

  always_ff @(posedge clk) begin
    if (take) begin
      pass_slot <= grant_slot;
      pass_number <= grant_pass;
      pass_width64 <= grant_width64;
      pass_length <= grant_length;
      pass_bank <= grant_bank;
      pass_two_sets <= grant_two_sets;
      pass_layer_map <= grant_layer_map;
      pass_cv <= grant_cv;
      pass_ch <= grant_ch;
    end
  end

endmodule
