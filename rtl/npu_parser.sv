module npu_parser (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fin_valid,
  output logic         fin_ready,
  input  logic [127:0] fin_data,
  input  logic         fin_frame,
  input  logic         fin_line,
  input  logic         fin_packet,

  output logic         pixel_valid,
  input  logic         pixel_take,
  output logic [127:0] pixel_data,
  output logic         pixel_frame,
  output logic         pixel_line,

  output logic         close_request,
  output logic         event_dropped,
  output logic         event_bad,
  output logic         event_geometry,
  output logic         width_write,
  output logic         height_write,
  output logic [9:0]   geometry_value,
  input  logic         frame_open,
  input  logic         padding,
  input  logic         drained,

  input  logic         record_valid,
  input  logic [7:0]   record_flags,

  output logic         bus_valid,
  output logic [3:0]   bus_select,
  output logic [1:0]   bus_target,
  output logic [9:0]   bus_addr,
  output logic [31:0]  bus_data
);

  // the east end of the chain leaves reset eight cycles after this one
  localparam logic [3:0] STARTUP_CYCLES = 4'd11;

  // cycles from the last bus write to the first pixel behind it
  localparam logic [3:0] HOLD_CYCLES = 4'd10;

  localparam logic [3:0] DEST_TRUNK = 4'd8;
  localparam logic [3:0] DEST_ALL = 4'd15;
  localparam logic [3:0] SELECT_RECORD = 4'd9;

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_HEADER,
    PARSE_CLOSE,
    PARSE_DRAIN,
    PARSE_WRITE,
    PARSE_DISCARD
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;

  logic         startup_done;
  logic [3:0]   startup_count;
  logic         input_rst_n;
  logic         input_ready;
  logic         head_valid;
  logic         head_take;
  logic [130:0] head;
  logic         head_packet;
  logic [127:0] head_data;

  logic [3:0]   header_dest;
  logic [1:0]   header_target;
  logic [7:0]   header_start;
  logic [8:0]   header_count;
  logic [9:0]   header_end;
  logic         header_bad;
  logic         header_take;

  logic [3:0]   dest;
  logic [1:0]   target;
  logic [7:0]   index;
  logic [8:0]   remaining;
  logic [1:0]   part;
  logic         malformed;
  logic [3:0]   hold;

  logic         word_take;
  logic         write_fire;
  logic         last_word;
  logic         truncated;
  logic [31:0]  payload_part;
  logic         width_ok;
  logic         height_ok;

  // fin_ready stays low until the whole chain is out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= 4'd0;
      startup_done <= 1'b0;
    end else if (!startup_done) begin
      startup_count <= startup_count + 4'd1;
      startup_done <= startup_count == STARTUP_CYCLES;
    end
  end

  assign input_rst_n = rst_n && startup_done;

  // input register
  npu_skid #(
    .WIDTH(131)
  ) u_input (
    .clk(clk),
    .rst_n(input_rst_n),
    .in_valid(fin_valid),
    .in_ready(input_ready),
    .in_data({fin_packet, fin_line, fin_frame, fin_data}),
    .out_valid(head_valid),
    .out_ready(head_take),
    .out_data(head)
  );

  // the stage's ready is a register that is still high at the edge that
  // clears the stage, so the active reset holds fin_ready low
  assign fin_ready = input_ready && input_rst_n;

  assign head_packet = head[130];
  assign head_data = head[127:0];
  assign pixel_data = head_data;
  assign pixel_frame = head[128];
  assign pixel_line = head[129];

  // header fields
  assign header_dest = head_data[3:0];
  assign header_target = head_data[5:4];
  assign header_start = head_data[15:8];
  assign header_count = head_data[24:16];
  assign header_end = {2'd0, header_start} + {1'b0, header_count};

  always_comb begin
    header_bad = 1'b0;
    if (header_dest > DEST_TRUNK && header_dest < DEST_ALL) begin
      header_bad = 1'b1;
    end
    if (header_target == 2'd3) begin
      header_bad = 1'b1;
    end
    if (header_dest == DEST_TRUNK && header_target != 2'd0) begin
      header_bad = 1'b1;
    end
    if (header_count == 9'd0) begin
      header_bad = 1'b1;
    end
    if (header_target != 2'd0 && header_end > 10'd256) begin
      header_bad = 1'b1;
    end
    if (header_target == 2'd0 && header_dest == DEST_TRUNK && header_end > 10'd3) begin
      header_bad = 1'b1;
    end
    if (header_target == 2'd0 && header_dest != DEST_TRUNK && header_end > 10'd2) begin
      header_bad = 1'b1;
    end
  end

  // payload
  always_comb begin
    case (part)
      2'd0: payload_part = head_data[31:0];
      2'd1: payload_part = head_data[63:32];
      2'd2: payload_part = head_data[95:64];
      default: payload_part = head_data[127:96];
    endcase
  end

  assign width_ok = head_data[31:8] == 24'd0 && head_data[7:0] >= 8'd3 && head_data[7:0] <= 8'd240;
  assign height_ok = head_data[31:10] == 22'd0 && head_data[9:0] >= 10'd2;
  assign geometry_value = head_data[9:0];

  // packet state
  always_comb begin
    state_next = state;
    header_take = 1'b0;
    word_take = 1'b0;
    write_fire = 1'b0;
    truncated = 1'b0;
    event_dropped = 1'b0;
    event_bad = 1'b0;
    event_geometry = 1'b0;
    width_write = 1'b0;
    height_write = 1'b0;
    case (state)
      PARSE_IDLE: begin
        if (head_valid && head_packet && !padding) begin
          header_take = 1'b1;
          state_next = PARSE_HEADER;
        end
      end
      PARSE_HEADER: begin
        if (malformed) begin
          event_bad = 1'b1;
          if (remaining == 9'd0) begin
            state_next = PARSE_IDLE;
          end else begin
            state_next = PARSE_DISCARD;
          end
        end else if (frame_open && dest == DEST_TRUNK) begin
          state_next = PARSE_CLOSE;
        end else if (frame_open) begin
          event_dropped = 1'b1;
          state_next = PARSE_DISCARD;
        end else begin
          state_next = PARSE_DRAIN;
        end
      end
      PARSE_CLOSE: begin
        if (!frame_open) begin
          state_next = PARSE_DRAIN;
        end
      end
      PARSE_DRAIN: begin
        if (drained) begin
          state_next = PARSE_WRITE;
        end
      end
      PARSE_WRITE: begin
        if (head_valid && !head_packet) begin
          truncated = 1'b1;
          event_bad = 1'b1;
          state_next = PARSE_IDLE;
        end else if (head_valid && dest == DEST_TRUNK) begin
          word_take = 1'b1;
          write_fire = 1'b1;
          if (index == 8'd0) begin
            write_fire = width_ok;
            width_write = width_ok;
            event_geometry = !width_ok;
          end
          if (index == 8'd1) begin
            write_fire = height_ok;
            height_write = height_ok;
            event_geometry = !height_ok;
          end
        end else if (head_valid) begin
          write_fire = 1'b1;
          word_take = target == 2'd0 || part == 2'd3;
        end
        if (word_take && last_word) begin
          state_next = PARSE_IDLE;
        end
      end
      PARSE_DISCARD: begin
        if (head_valid && !head_packet) begin
          event_bad = 1'b1;
          state_next = PARSE_IDLE;
        end else if (head_valid) begin
          word_take = 1'b1;
          if (last_word) begin
            state_next = PARSE_IDLE;
          end
        end
      end
      default: begin
        state_next = PARSE_IDLE;
      end
    endcase
  end

  assign last_word = remaining == 9'd1;
  assign close_request = state == PARSE_CLOSE;
  assign pixel_valid = state == PARSE_IDLE && head_valid && !head_packet && hold == 4'd0;
  assign head_take = header_take || word_take || pixel_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PARSE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      dest <= header_dest;
      target <= header_target;
      malformed <= header_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      index <= header_start;
    end else if (word_take) begin
      index <= index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      remaining <= header_count;
    end else if (word_take) begin
      remaining <= remaining - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      part <= 2'd0;
    end else if (write_fire && target != 2'd0) begin
      part <= part + 2'd1;
    end
  end

  // pixels behind a packet wait until its last write has passed every bus stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 4'd0;
    end else if ((word_take && last_word && state == PARSE_WRITE) || truncated) begin
      hold <= HOLD_CYCLES;
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  // configuration bus master, also carrying each frame's record to the status queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= record_valid || write_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      bus_select <= SELECT_RECORD;
      bus_target <= 2'd0;
      bus_addr <= 10'd0;
      bus_data <= {24'd0, record_flags};
    end else if (write_fire) begin
      bus_select <= dest;
      bus_target <= target;
      if (target == 2'd0) begin
        bus_addr <= {2'd0, index};
      end else begin
        bus_addr <= {index, part};
      end
      bus_data <= payload_part;
    end
  end

endmodule
