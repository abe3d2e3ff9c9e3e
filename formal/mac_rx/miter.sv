// Runs mac_rx beside its earlier version on the same inputs and compares them.
module mac_rx_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_error,
  input  logic        link_up,
  input  logic        address_load,
  input  logic [47:0] address_value,
  input  logic        download_full,
  input  logic        request_full
);

  // OUTPUTS OF BOTH VERSIONS
  // request_entry is the ring's output register, which the proof does not
  // model. The ring inputs are compared below instead.
  typedef struct packed {
    logic         download_write;
    logic [35:0]  download_entry;
    logic         request_write;
    logic [143:0] status;
  } outputs_t;

  outputs_t    earlier_out, current_out;
  logic [35:0] earlier_request_entry, current_request_entry;

  mac_rx_before earlier (
    .clk(clk), .rst(rst), .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
    .link_up(link_up), .address_load(address_load), .address_value(address_value),
    .download_write(earlier_out.download_write), .download_entry(earlier_out.download_entry),
    .download_full(download_full),
    .request_write(earlier_out.request_write), .request_entry(earlier_request_entry),
    .request_full(request_full), .status(earlier_out.status)
  );

  mac_rx current (
    .clk(clk), .rst(rst), .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
    .link_up(link_up), .address_load(address_load), .address_value(address_value),
    .download_write(current_out.download_write), .download_entry(current_out.download_entry),
    .download_full(download_full),
    .request_write(current_out.request_write), .request_entry(current_request_entry),
    .request_full(request_full), .status(current_out.status)
  );

  // REGISTERS OF BOTH VERSIONS
  logic line_equal, parser_equal, band_equal, download_equal, ring_equal, count_equal;
  logic ring_port_equal, outputs_equal, flags_match;

  assign line_equal =
      {earlier.own_address, earlier.line_state, earlier.crc, earlier.error_seen, earlier.delay,
       earlier.delay_count, earlier.parse_valid, earlier.parse_end, earlier.frame_good,
       earlier.parse_byte} ==
      {current.own_address, current.line_state, current.crc, current.error_seen, current.delay,
       current.delay_count, current.parse_valid, current.parse_end, current.frame_good,
       current.parse_byte};

  assign parser_equal =
      {earlier.position, earlier.address_index, earlier.address_match, earlier.type_match,
       earlier.frame_class, earlier.write_frame, earlier.band_end_frame, earlier.in_address,
       earlier.in_source, earlier.next_type, earlier.next_header, earlier.next_stripe,
       earlier.next_count, earlier.band_body, earlier.access_body, earlier.recent, earlier.source} ==
      {current.position, current.address_index, current.address_match, current.type_match,
       current.frame_class, current.write_frame, current.band_end_frame, current.in_address,
       current.in_source, current.next_type, current.next_header, current.next_stripe,
       current.next_count, current.band_body, current.access_body, current.recent, current.source};

  assign band_equal =
      {earlier.band_words, earlier.emit_q, earlier.drop_q, earlier.end_q, earlier.good_q,
       earlier.commit_q, earlier.emit_entry_q} ==
      {current.band_words, current.emit_q, current.drop_q, current.end_q, current.good_q,
       current.commit_q, current.emit_entry_q};

  assign download_equal =
      {earlier.download_write, earlier.frame_dropped, earlier.drop_pending, earlier.link_seen,
       earlier.linkdown_pending, earlier.download_entry} ==
      {current.download_write, current.frame_dropped, current.drop_pending, current.link_seen,
       current.linkdown_pending, current.download_entry};

  assign ring_equal =
      {earlier.message_type, earlier.tag, earlier.count, earlier.needed, earlier.count_ok,
       earlier.ring_write, earlier.ring_commit, earlier.ring_room, earlier.count_ready,
       earlier.head_ready, earlier.room_ok, earlier.storing, earlier.expect_data,
       earlier.remaining, earlier.ring_read, earlier.fetch_valid, earlier.request_write} ==
      {current.message_type, current.tag, current.count, current.needed, current.count_ok,
       current.ring_write, current.ring_commit, current.ring_room, current.count_ready,
       current.head_ready, current.room_ok, current.storing, current.expect_data,
       current.remaining, current.ring_read, current.fetch_valid, current.request_write};

  assign count_equal =
      {earlier.accepted, earlier.fcs_errors, earlier.ignored, earlier.delivered_register_q,
       earlier.host_address} ==
      {current.accepted, current.fcs_errors, current.ignored, current.delivered_register_q,
       current.host_address};

  // Both rings are the same DP16KD, so equal pins give equal contents and
  // read data.
  assign ring_port_equal =
      {earlier.ring_entry, earlier.ring_write, earlier.ring_store, earlier.ring_read,
       earlier.read_issue, earlier.output_load} ==
      {current.ring_entry, current.ring_write, current.ring_store, current.ring_read,
       current.read_issue, current.output_load};

  assign outputs_equal = earlier_out == current_out;

  // FLAGS OF THE CURRENT VERSION
  assign flags_match =
      current.position_last == (current.position == 11'h7FF) &&
      current.next_band == (current.position == 11'd24) &&
      current.next_access == (current.position == 11'd26) &&
      current.type_band == (current.recent[23:16] == 8'h01 || current.recent[23:16] == 8'h02) &&
      current.type_register == (current.recent[23:16] == 8'h03 || current.recent[23:16] == 8'h04) &&
      current.type_band_end == (current.recent[23:16] == 8'h02) &&
      current.type_write == (current.recent[23:16] == 8'h03) &&
      current.band_slot == (current.band_body && current.frame_class == 2'd1 &&
                            current.position[1:0] == 2'b01) &&
      current.access_slot == (current.access_body && current.frame_class == 2'd2 &&
                              current.position[1:0] == 2'b11) &&
      current.band_at_end == (current.band_words == 9'd10) &&
      current.band_at_max == (current.band_words == 9'd373) &&
      current.band_words_some == (current.band_words != 9'd0) &&
      current.end_length == (current.position == 11'd62) &&
      current.band_shape_data == (current.band_words != 9'd0 && current.position[1:0] == 2'b10) &&
      current.remaining_zero == (current.remaining == 9'd0);

  // START
  // Both versions start from the same state, whatever it is, with the flags
  // of the current version set from the registers they replace. Reset is
  // free on every clock.
  /* verilator lint_off PROCASSINIT */
  logic started = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (line_equal && parser_equal && band_equal && download_equal && ring_equal &&
              count_equal && flags_match);
    else begin
      assert (flags_match);
      assert (line_equal);
      assert (parser_equal);
      assert (band_equal);
      assert (download_equal);
      assert (ring_equal);
      assert (count_equal);
      assert (ring_port_equal);
      assert (outputs_equal);
    end

endmodule
