// Request and acknowledge crossing of a held word, with a response returned.
module cdc_handshake #(
  parameter int WIDTH = 48,
  parameter int RESPONSE_WIDTH = 32,
  parameter int RESPONSE_DELAY = 0
) (
  input  logic                      src_clk,
  input  logic                      src_rst,
  input  logic                      src_valid,
  input  logic [WIDTH-1:0]          src_data,
  output logic                      src_ready,
  output logic [RESPONSE_WIDTH-1:0] src_response,
  output logic                      src_busy,

  input  logic                      dst_clk,
  input  logic                      dst_rst,
  output logic                      dst_valid,
  output logic [WIDTH-1:0]          dst_data,
  input  logic [RESPONSE_WIDTH-1:0] dst_response
);

  // RESETS
  // A reset on either side clears both toggles. A request that was cut by a
  // reset is not acknowledged, and the source sends it again once both
  // sides are out of reset.
  logic src_sees_dst_rst, dst_sees_src_rst;
  logic src_reset, dst_reset;

  reset_sync src_side_reset (.clk(src_clk), .rst_async(dst_rst), .rst(src_sees_dst_rst));
  reset_sync dst_side_reset (.clk(dst_clk), .rst_async(src_rst), .rst(dst_sees_src_rst));

  assign src_reset = src_rst | src_sees_dst_rst;
  assign dst_reset = dst_rst | dst_sees_src_rst;

  // SOURCE SIDE
  logic             request_toggle, busy, ack_at_src, ack_seen;
  logic             ack_toggle;
  logic [WIDTH-1:0] request_word;
  logic [RESPONSE_WIDTH-1:0] response_word;

  always_ff @(posedge src_clk or posedge src_reset) begin
    if (src_reset) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
      ack_seen       <= 1'b0;
      src_ready      <= 1'b0;
    end else begin
      ack_seen  <= ack_at_src;
      src_ready <= 1'b0;
      if (busy && ack_at_src != ack_seen) begin
        busy      <= 1'b0;
        src_ready <= 1'b1;
      end else if (src_valid && !busy && !src_ready) begin
        request_toggle <= ~request_toggle;
        busy           <= 1'b1;
      end
    end
  end

  // Crossing words are loaded with their toggle and held until the far side
  // takes them, at least two of its clocks after the toggle has moved.
  always_ff @(posedge src_clk) begin
    if (src_valid && !busy && !src_ready)
      request_word <= src_data;
    if (busy && ack_at_src != ack_seen)
      src_response <= response_word;
  end

  assign src_busy = busy;

  sync_bit ack_sync (.clk(src_clk), .rst(src_reset), .d(ack_toggle), .q(ack_at_src));

  // DESTINATION SIDE
  // The response is taken RESPONSE_DELAY clocks after the clock in which
  // dst_valid is high, so 0 takes it in that same clock.
  logic request_at_dst, request_seen, response_due;

  sync_bit request_sync (.clk(dst_clk), .rst(dst_reset), .d(request_toggle), .q(request_at_dst));

  always_ff @(posedge dst_clk or posedge dst_reset) begin
    if (dst_reset) begin
      request_seen <= 1'b0;
      dst_valid    <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      request_seen <= request_at_dst;
      dst_valid    <= request_at_dst ^ request_seen;
      if (response_due)
        ack_toggle <= ~ack_toggle;
    end
  end

  generate
    if (RESPONSE_DELAY == 0) begin : gen_now
      assign response_due = dst_valid;
    end else begin : gen_delay
      logic [RESPONSE_DELAY-1:0] delay;
      always_ff @(posedge dst_clk or posedge dst_reset) begin
        if (dst_reset)
          delay <= '0;
        else
          delay <= RESPONSE_DELAY'({delay, dst_valid});
      end
      assign response_due = delay[RESPONSE_DELAY-1];
    end
  endgenerate

  always_ff @(posedge dst_clk) begin
    if (request_at_dst ^ request_seen)
      dst_data <= request_word;
    if (response_due)
      response_word <= dst_response;
  end

endmodule
