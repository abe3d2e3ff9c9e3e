// Runs the dispatcher beside its earlier version on the same inputs and compares them.
module dispatcher_miter #(
  parameter int GATE_LOG2 = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        pass_grant,
  input  logic        grant_slot,
  input  logic [15:0] grant_pass,
  input  logic [5:0]  grant_width64,
  input  logic [15:0] grant_length,
  input  logic        grant_bank,
  input  logic [54:0] grant_cv,
  input  logic [54:0] grant_ch,
  input  logic        stripe_valid,
  input  logic [35:0] stripe_data,
  input  logic [7:0]  lane_afull
);

  // OUTPUTS OF BOTH VERSIONS
  typedef struct packed {
    logic         pass_request;
    logic         stripe_ready;
    logic         bus_valid;
    logic [7:0]   bus_lanes;
    logic [1:0]   bus_kind;
    logic [31:0]  bus_data;
    logic [7:0]   lane_bus_valid;
    logic [63:0]  lane_bus_lanes;
    logic [15:0]  lane_bus_kind;
    logic [255:0] lane_bus_data;
    logic         format_error;
  } outputs_t;

  outputs_t earlier_out, current_out;

  dispatcher_before #(.GATE_LOG2(GATE_LOG2)) earlier (
    .clk(clk), .rst(rst),
    .pass_request(earlier_out.pass_request), .pass_grant(pass_grant), .grant_slot(grant_slot),
    .grant_pass(grant_pass), .grant_width64(grant_width64), .grant_length(grant_length),
    .grant_bank(grant_bank), .grant_cv(grant_cv), .grant_ch(grant_ch),
    .stripe_valid(stripe_valid), .stripe_ready(earlier_out.stripe_ready), .stripe_data(stripe_data),
    .lane_afull(lane_afull),
    .bus_valid(earlier_out.bus_valid), .bus_lanes(earlier_out.bus_lanes), .bus_kind(earlier_out.bus_kind),
    .bus_data(earlier_out.bus_data),
    .lane_bus_valid(earlier_out.lane_bus_valid), .lane_bus_lanes(earlier_out.lane_bus_lanes),
    .lane_bus_kind(earlier_out.lane_bus_kind), .lane_bus_data(earlier_out.lane_bus_data),
    .format_error(earlier_out.format_error)
  );

  dispatcher #(.GATE_LOG2(GATE_LOG2)) current (
    .clk(clk), .rst(rst),
    .pass_request(current_out.pass_request), .pass_grant(pass_grant), .grant_slot(grant_slot),
    .grant_pass(grant_pass), .grant_width64(grant_width64), .grant_length(grant_length),
    .grant_bank(grant_bank), .grant_cv(grant_cv), .grant_ch(grant_ch),
    .stripe_valid(stripe_valid), .stripe_ready(current_out.stripe_ready), .stripe_data(stripe_data),
    .lane_afull(lane_afull),
    .bus_valid(current_out.bus_valid), .bus_lanes(current_out.bus_lanes), .bus_kind(current_out.bus_kind),
    .bus_data(current_out.bus_data),
    .lane_bus_valid(current_out.lane_bus_valid), .lane_bus_lanes(current_out.lane_bus_lanes),
    .lane_bus_kind(current_out.lane_bus_kind), .lane_bus_data(current_out.lane_bus_data),
    .format_error(current_out.format_error)
  );

  // REGISTERS OF BOTH VERSIONS
  // Every register that both versions have is compared, so that the proof
  // closes by induction.
  logic descriptor_equal, parser_equal, buffer_equal, gate_equal, broadcast_equal, flags_match;
  logic [(1 << GATE_LOG2) - 1:0] entry_equal;

  assign descriptor_equal =
      {earlier.pass_slot, earlier.pass_number, earlier.pass_width64, earlier.pass_length,
       earlier.pass_bank, earlier.pass_cv, earlier.pass_ch,
       earlier.grant_synchronizer.cdc_meta, earlier.grant_synchronizer.cdc_sync,
       earlier.grant_seen, earlier.grant_pending, earlier.request_toggle} ==
      {current.pass_slot, current.pass_number, current.pass_width64, current.pass_length,
       current.pass_bank, current.pass_cv, current.pass_ch,
       current.grant_synchronizer.cdc_meta, current.grant_synchronizer.cdc_sync,
       current.grant_seen, current.grant_pending, current.request_toggle};

  assign parser_equal =
      {earlier.state, earlier.pass_word, earlier.band, earlier.band_total, earlier.band_left,
       earlier.polygons_left, earlier.edge_left, earlier.dest, earlier.seen_last,
       earlier.format_error, earlier.afull} ==
      {current.state, current.pass_word, current.band, current.band_total, current.band_left,
       current.polygons_left, current.edge_left, current.dest, current.seen_last,
       current.format_error, current.afull};

  assign buffer_equal =
      {earlier.head_valid, earlier.tail_valid, earlier.head_word, earlier.tail_word,
       earlier.head_last, earlier.tail_last, earlier.head_marker, earlier.tail_marker,
       earlier.head_edges, earlier.tail_edges, earlier.head_lanes, earlier.tail_lanes} ==
      {current.head_valid, current.tail_valid, current.head_word, current.tail_word,
       current.head_last, current.tail_last, current.head_marker, current.tail_marker,
       current.head_edges, current.tail_edges, current.head_lanes, current.tail_lanes};

  for (genvar i = 0; i < (1 << GATE_LOG2); i++) begin : entry
    assign entry_equal[i] = earlier.gate[i] == current.gate[i];
  end

  assign gate_equal = &entry_equal &&
      {earlier.gate_write, earlier.gate_commit, earlier.gate_read, earlier.gate_room} ==
      {current.gate_write, current.gate_commit, current.gate_read, current.gate_room};

  assign broadcast_equal = earlier_out == current_out;

  assign flags_match = current.band_empty == (current.band_left == 16'd0) &&
      current.record_past == (16'(current.head_edges) >= current.band_left);

  // START
  // Both versions start from the same state, whatever it is, with the two
  // flags of the current version set from band_left and head_edges. Reset is
  // free on every clock.
  /* verilator lint_off PROCASSINIT */
  logic started = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (descriptor_equal && parser_equal && buffer_equal && gate_equal && broadcast_equal
              && flags_match);
    else begin
      assert (flags_match);
      assert (descriptor_equal);
      assert (parser_equal);
      assert (buffer_equal);
      assert (gate_equal);
      assert (broadcast_equal);
    end

endmodule
