// Register bridge: executes register frames in the control domain and builds the replies.
module reg_bridge (
  input  logic         clk,
  input  logic         rst,

  input  logic [35:0]  request_entry,
  input  logic         request_empty,
  output logic         request_read,

  output logic         reply_write,
  output logic [35:0]  reply_entry,
  input  logic         reply_full,

  input  logic         event_valid,
  output logic         event_ready,
  input  logic [76:0]  event_data,

  output logic [48:0]  port_request,    // {write, address[17:2], data}
  output logic         render_valid,
  input  logic         render_ready,
  input  logic [31:0]  render_response,
  output logic         pixel_valid,
  input  logic         pixel_ready,
  input  logic [31:0]  pixel_response,
  output logic         sdram_valid,
  input  logic         sdram_ready,
  input  logic [31:0]  sdram_response,

  output logic         address_valid,
  output logic [47:0]  address_value,
  input  logic         address_ready,

  output logic         snapshot_request,
  input  logic [3:0]   snapshot_busy,   // {pixel, render, sdram, rx}
  input  logic [3:0]   snapshot_done,
  input  logic [143:0] rx_status,
  input  logic [293:0] sdram_status,
  input  logic [31:0]  render_status,
  input  logic [33:0]  pixel_status,

  input  logic [2:0]   pll_locked,
  input  logic         link_up,
  input  logic [7:0]   fault_event,
  input  logic         dense_event,
  input  logic [15:0]  dense_band,

  output logic         render_enable,
  output logic         phy_reset,
  output logic         fault_any,

  output logic         mdc,
  output logic         mdio_out,
  output logic         mdio_oe,
  input  logic         mdio_in
);

  localparam logic [3:0] KIND_HEAD    = 4'd1;
  localparam logic [3:0] KIND_ADDRESS = 4'd2;
  localparam logic [3:0] KIND_DATA    = 4'd3;

  localparam logic [31:0] ID_VALUE      = 32'h4432_4442;
  localparam logic [31:0] VERSION_VALUE = 32'h0002_0000;
  localparam logic [11:0] TIMEOUT       = 12'hFFF;

  localparam logic [3:0] STATE_IDLE    = 4'd0;
  localparam logic [3:0] STATE_ADDRESS = 4'd1;
  localparam logic [3:0] STATE_DATA    = 4'd2;
  localparam logic [3:0] STATE_EXECUTE = 4'd3;
  localparam logic [3:0] STATE_PORT    = 4'd4;
  localparam logic [3:0] STATE_RESULT  = 4'd5;
  localparam logic [3:0] STATE_SNAP    = 4'd6;
  localparam logic [3:0] STATE_HEADER  = 4'd7;
  localparam logic [3:0] STATE_SEND    = 4'd8;

  localparam logic [2:0] TARGET_LOCAL   = 3'd0;
  localparam logic [2:0] TARGET_STATUS  = 3'd1;
  localparam logic [2:0] TARGET_RENDER  = 3'd2;
  localparam logic [2:0] TARGET_PIXEL   = 3'd3;
  localparam logic [2:0] TARGET_SDRAM   = 3'd4;
  localparam logic [2:0] TARGET_UNKNOWN = 3'd5;

  logic [3:0]  state, snap_return, state_seen;
  logic [11:0] wait_count;
  logic        timed_out;

  // FRAME IN PROGRESS
  logic        frame_write, status_frame, snapshot_stale;
  logic [7:0]  frame_count, access_index;
  logic [15:0] frame_tag;
  logic [1:0]  reply_status;
  logic [31:0] access_address, access_data, result;

  // LATCHED DOWNLOAD EVENT
  logic [7:0]  event_code;
  logic        event_slot;
  logic [3:0]  event_states;
  logic [15:0] event_passes0, event_passes1;
  logic [31:0] event_bytes;

  // CONTROL REGISTERS
  logic [31:0] mac_low;
  logic [15:0] mac_high;
  logic        address_dirty;
  logic        dense_sticky;
  logic [15:0] dense_first;
  logic [7:0]  fault;

  assign address_value = {mac_high, mac_low};
  assign fault_any     = |fault;

  // MDIO
  logic        mdio_start, mdio_busy;
  logic [15:0] mdio_read_data;

  mdio_master mdio (
    .clk(clk), .rst(rst),
    .start(mdio_start), .read(access_data[26]),
    .phy_address(access_data[25:21]), .register_address(access_data[20:16]),
    .write_data(access_data[15:0]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
  );

  // ADDRESS DECODE
  logic [4:0] register_index;
  logic       in_block, in_table;
  logic [2:0] target;

  assign register_index = access_address[6:2];
  assign in_block = access_address[31:7] == '0 && access_address[1:0] == 2'b00 &&
                    register_index <= 5'd26 && register_index != 5'd7;
  // E tables of both sets (bit 14 the set), then the contrast table
  assign in_table = access_address[31:16] == 16'h0001 && access_address[1:0] == 2'b00 &&
                    ((!access_address[15] && !access_address[13]) ||
                     (access_address[15:7] == 9'h040 && !access_address[5]));

  always_comb begin
    target = TARGET_UNKNOWN;
    if (in_table) begin
      target = TARGET_RENDER;
    end else if (in_block) begin
      case (register_index)
        5'd0, 5'd1, 5'd2, 5'd4, 5'd5, 5'd13, 5'd14, 5'd15:
          target = TARGET_LOCAL;
        5'd6:    target = TARGET_PIXEL;
        5'd8:    target = frame_write ? TARGET_SDRAM : TARGET_LOCAL;
        default: target = frame_write ? TARGET_LOCAL : TARGET_STATUS;
      endcase
    end
  end

  // LOCAL AND STATUS READS
  logic [31:0] readable [32];
  logic [31:0] local_data;

  assign readable[0]  = ID_VALUE;
  assign readable[1]  = VERSION_VALUE;
  assign readable[2]  = {30'd0, phy_reset, render_enable};
  assign readable[3]  = {20'd0, sdram_status[292], sdram_status[293], pixel_status[33],
                         pixel_status[32], sdram_status[291:288], link_up, pll_locked};
  assign readable[4]  = mac_low;
  assign readable[5]  = {16'd0, mac_high};
  assign readable[6]  = '0;
  assign readable[7]  = '0;
  assign readable[8]  = '0;
  assign readable[9]  = {16'd0, sdram_status[207:192]};
  assign readable[10] = {16'd0, sdram_status[223:208]};
  assign readable[11] = sdram_status[255:224];
  assign readable[12] = sdram_status[287:256];
  assign readable[13] = {dense_first, 15'd0, dense_sticky};
  assign readable[14] = {24'd0, fault};
  assign readable[15] = {mdio_busy, 15'd0, mdio_read_data};
  assign readable[16] = sdram_status[31:0];
  assign readable[17] = sdram_status[63:32];
  assign readable[18] = sdram_status[95:64];
  assign readable[19] = sdram_status[127:96];
  assign readable[20] = rx_status[31:0];
  assign readable[21] = rx_status[63:32];
  assign readable[22] = rx_status[95:64];
  assign readable[23] = sdram_status[159:128];
  assign readable[24] = sdram_status[191:160];
  assign readable[25] = pixel_status[31:0];
  assign readable[26] = render_status;

  generate
    for (genvar i = 27; i < 32; i++) begin : gen_unused
      assign readable[i] = '0;
    end
  endgenerate

  assign local_data = readable[register_index];

  // REQUEST FIFO
  logic request_is_head, request_is_address, request_is_data;

  assign request_is_head    = !request_empty && request_entry[35:32] == KIND_HEAD;
  assign request_is_address = !request_empty && request_entry[35:32] == KIND_ADDRESS;
  assign request_is_data    = !request_empty && request_entry[35:32] == KIND_DATA;

  // Entries that do not belong to a frame in progress are dropped in idle.
  // A head that turns up mid-frame means the receive side was reset, so the
  // frame is abandoned without a reply and the head is kept.
  logic running;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  assign request_read = (state == STATE_IDLE && running && !event_valid && !request_empty) ||
                        (state == STATE_ADDRESS && access_index != frame_count &&
                         !request_empty && !request_is_head) ||
                        (state == STATE_DATA && request_is_data);

  assign event_ready = state == STATE_IDLE && running;

  // REPLY RAM
  // Words 0 to 5 hold the addresses and message header, then one address
  // and data pair for each access.
  logic [31:0] memory [512];
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [31:0] ram_data;
  logic [8:0]  send_index, send_length;
  logic [2:0]  header_index;
  logic        send_advance;
  logic [31:0] send_word;
  logic [3:0]  send_kind;

  always_ff @(posedge clk) begin
    if (ram_write)
      memory[ram_address] <= ram_data;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SEND && send_advance)
      send_word <= memory[send_index];
  end

  assign send_advance = !reply_write || !reply_full;
  assign reply_entry  = {send_kind, send_word};

  logic [31:0] header_words [8];
  logic [31:0] header_word;

  assign header_words[0] = rx_status[143:112];
  assign header_words[1] = {rx_status[111:96], mac_high};
  assign header_words[2] = mac_low;
  assign header_words[3] = status_frame ? {8'h82, 7'd0, event_slot, 16'd0} : {8'h81, 8'd0, frame_tag};
  assign header_words[4] = '0;
  assign header_words[5] = status_frame ? {event_code, 4'd0, event_states, event_passes0}
                                        : {8'd0, frame_count, 14'd0, reply_status};
  assign header_words[6] = {event_passes1, event_bytes[31:16]};
  assign header_words[7] = {event_bytes[15:0], 16'd0};
  assign header_word     = header_words[header_index];

  // SNAPSHOTS
  // A capture counts only if it started after the request was raised, that
  // is from a clock with the request high and the cell neither busy nor done.
  logic [3:0] snapshot_armed, snapshot_fresh;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snapshot_armed <= '0;
      snapshot_fresh <= '0;
    end else if (state != STATE_SNAP) begin
      snapshot_armed <= '0;
      snapshot_fresh <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (snapshot_request && !snapshot_busy[i] && !snapshot_done[i] && !snapshot_fresh[i])
          snapshot_armed[i] <= 1'b1;
        if (snapshot_done[i] && snapshot_armed[i])
          snapshot_fresh[i] <= 1'b1;
      end
    end
  end

  // WAIT TIMER
  assign timed_out = wait_count == TIMEOUT;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state_seen <= STATE_IDLE;
      wait_count <= '0;
    end else begin
      state_seen <= state;
      if (state != state_seen)
        wait_count <= '0;
      else if (!timed_out)
        wait_count <= wait_count + 12'd1;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= STATE_IDLE;
      snap_return      <= STATE_IDLE;
      frame_write      <= 1'b0;
      status_frame     <= 1'b0;
      snapshot_stale   <= 1'b1;
      snapshot_request <= 1'b0;
      frame_count      <= '0;
      access_index     <= '0;
      frame_tag        <= '0;
      reply_status     <= '0;
      render_valid     <= 1'b0;
      pixel_valid      <= 1'b0;
      sdram_valid      <= 1'b0;
      ram_write        <= 1'b0;
      header_index     <= '0;
      send_index       <= '0;
      send_length      <= '0;
      send_kind        <= '0;
      reply_write      <= 1'b0;
      mdio_start       <= 1'b0;
      render_enable    <= 1'b0;
      phy_reset        <= 1'b0;
      mac_low          <= 32'h5ED2_DB00;
      mac_high         <= 16'h0200;
      address_valid    <= 1'b0;
      dense_sticky     <= 1'b0;
      dense_first      <= '0;
      fault            <= '0;
    end else begin
      ram_write  <= 1'b0;
      mdio_start <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (event_ready && event_valid) begin
            status_frame   <= 1'b1;
            snapshot_stale <= 1'b1;
            snap_return    <= STATE_HEADER;
            header_index   <= '0;
            state          <= STATE_SNAP;
          end else if (running && request_is_head) begin
            status_frame   <= 1'b0;
            frame_write    <= request_entry[31:24] == 8'h03;
            frame_count    <= request_entry[23:16];
            frame_tag      <= request_entry[15:0];
            access_index   <= '0;
            reply_status   <= '0;
            snapshot_stale <= 1'b1;
            state          <= STATE_ADDRESS;
          end
        end

        STATE_ADDRESS: begin
          if (access_index == frame_count) begin
            header_index <= '0;
            snap_return  <= STATE_HEADER;
            state        <= snapshot_stale ? STATE_SNAP : STATE_HEADER;
          end else if (request_is_address) begin
            ram_write   <= 1'b1;
            ram_address <= 9'd6 + {access_index, 1'b0};
            ram_data    <= request_entry[31:0];
            state       <= frame_write ? STATE_DATA : STATE_EXECUTE;
          end else if (request_is_head || timed_out) begin
            state <= STATE_IDLE;
          end
        end

        STATE_DATA: begin
          if (request_is_data)
            state <= STATE_EXECUTE;
          else if (!request_empty || timed_out)
            state <= STATE_IDLE;
        end

        STATE_EXECUTE: begin
          result <= frame_write ? access_data : local_data;
          state  <= STATE_RESULT;
          case (target)
            TARGET_UNKNOWN: begin
              reply_status[0] <= 1'b1;
              if (!frame_write)
                result <= '0;
            end
            TARGET_STATUS:
              if (snapshot_stale) begin
                snap_return <= STATE_EXECUTE;
                state       <= STATE_SNAP;
              end
            TARGET_RENDER: begin
              render_valid <= 1'b1;
              state        <= STATE_PORT;
            end
            TARGET_PIXEL: begin
              pixel_valid <= 1'b1;
              state       <= STATE_PORT;
            end
            TARGET_SDRAM: begin
              sdram_valid <= 1'b1;
              state       <= STATE_PORT;
            end
            default:
              if (frame_write)
                case (register_index)
                  5'd2: begin
                    render_enable <= access_data[0];
                    phy_reset     <= access_data[1];
                  end
                  5'd4:  mac_low  <= access_data;
                  5'd5:  mac_high <= access_data[15:0];
                  5'd15: mdio_start <= !mdio_busy;
                  default: ;
                endcase
          endcase
        end

        STATE_PORT: begin
          if (render_ready || pixel_ready || sdram_ready || timed_out) begin
            render_valid <= 1'b0;
            pixel_valid  <= 1'b0;
            sdram_valid  <= 1'b0;
            state        <= STATE_RESULT;
          end
          if (render_ready && !frame_write)
            result <= render_response;
          if (pixel_ready && !frame_write)
            result <= pixel_response;
          if (sdram_ready && !frame_write)
            result <= sdram_response;
          if (frame_write)
            snapshot_stale <= 1'b1;
          if (timed_out) begin
            reply_status[1] <= 1'b1;
            if (!frame_write)
              result <= '0;
          end
        end

        STATE_RESULT: begin
          ram_write    <= 1'b1;
          ram_address  <= 9'd7 + {access_index, 1'b0};
          ram_data     <= result;
          access_index <= access_index + 8'd1;
          state        <= STATE_ADDRESS;
        end

        STATE_SNAP: begin
          snapshot_request <= 1'b1;
          if (&snapshot_fresh || timed_out) begin
            snapshot_request <= 1'b0;
            snapshot_stale   <= 1'b0;
            state            <= snap_return;
            if (timed_out && !status_frame)
              reply_status[1] <= 1'b1;
          end
        end

        STATE_HEADER: begin
          ram_write    <= 1'b1;
          ram_address  <= {6'd0, header_index};
          ram_data     <= header_word;
          header_index <= header_index + 3'd1;
          if (header_index == (status_frame ? 3'd7 : 3'd5)) begin
            send_index  <= '0;
            send_length <= status_frame ? 9'd8 : 9'd6 + {frame_count, 1'b0};
            state       <= STATE_SEND;
          end
        end

        STATE_SEND: begin
          if (send_advance) begin
            reply_write <= send_index != send_length;
            send_kind   <= {send_index == send_length - 9'd1, send_index == 9'd0,
                            send_index == send_length - 9'd1 && status_frame ? 2'd1 : 2'd3};
            if (send_index != send_length)
              send_index <= send_index + 9'd1;
            else
              state <= STATE_IDLE;
          end
        end

        default:
          state <= STATE_IDLE;
      endcase

      // STICKY BITS
      // An event in the same clock as a clear wins, so none is lost.
      if (state == STATE_EXECUTE && frame_write && in_block && register_index == 5'd13 &&
          access_data[0]) begin
        dense_sticky <= 1'b0;
        dense_first  <= '0;
      end
      if (dense_event && !dense_sticky) begin
        dense_sticky <= 1'b1;
        dense_first  <= dense_band;
      end

      if (state == STATE_EXECUTE && frame_write && in_block && register_index == 5'd14)
        fault <= (fault & ~access_data[7:0]) | fault_event;
      else
        fault <= fault | fault_event;

      // OWN ADDRESS HANDSHAKE
      // Offered after reset, after each write and after a receive reset,
      // which returns the receive side's copy to its reset value.
      if (address_ready)
        address_valid <= 1'b0;
      else if (!address_valid && address_dirty)
        address_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      address_dirty <= 1'b1;
    else if (state == STATE_EXECUTE && frame_write && in_block &&
             (register_index == 5'd4 || register_index == 5'd5))
      address_dirty <= 1'b1;
    else if (fault_event[5])
      address_dirty <= 1'b1;
    else if (!address_valid && !address_ready)
      address_dirty <= 1'b0;
  end

  // OPERANDS
  always_ff @(posedge clk) begin
    if (state == STATE_ADDRESS && request_is_address)
      access_address <= request_entry[31:0];
    if (state == STATE_DATA && request_is_data)
      access_data <= request_entry[31:0];
    if (state == STATE_EXECUTE)
      port_request <= {frame_write, access_address[17:2], frame_write ? access_data : 32'd0};
    if (event_ready && event_valid)
      {event_code, event_slot, event_states, event_passes0, event_passes1, event_bytes} <= event_data;
  end

endmodule
