module npu_frame_seq (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pixel_valid,
  output logic         pixel_take,
  input  logic [127:0] pixel_data,
  input  logic         pixel_frame,
  input  logic         pixel_line,

  input  logic         close_request,
  input  logic         event_dropped,
  input  logic         event_bad,
  input  logic         event_geometry,
  input  logic         width_write,
  input  logic         height_write,
  input  logic [9:0]   geometry_value,
  output logic         frame_open,
  output logic         padding,
  output logic         drained,

  input  logic         status_sent,
  input  logic         chain_idle,

  output logic         record_valid,
  output logic [7:0]   record_flags,

  output logic         s0_valid,
  input  logic         s0_ready,
  output logic [130:0] s0_data
);

  localparam int LINE_SHORT = 0;
  localparam int LINE_LONG = 1;
  localparam int FRAME_SHORT = 2;
  localparam int FRAME_LONG = 3;
  localparam int PACKET_DROPPED = 4;
  localparam int PACKET_BAD = 5;
  localparam int GEOMETRY_BAD = 6;
  localparam int CLOSED = 7;

  localparam logic [2:0] FRAMES_QUEUED = 3'd4;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_OPEN,
    SEQ_CUT_LINE,
    SEQ_PAD_LINE,
    SEQ_PAD_FRAME
  } seq_state_t;

  seq_state_t state;
  seq_state_t state_next;

  logic [7:0] width;
  logic [9:0] height;
  logic [7:0] column_left;
  logic [9:0] row_left;
  logic       line_end;
  logic       last_row;
  logic [7:0] frame_flags;
  logic [7:0] frame_flags_next;
  logic [7:0] early_flags;
  logic [7:0] early_flags_next;
  logic [7:0] frame_events;
  logic [7:0] parser_events;
  logic       stray_pixel;
  logic       pad_for_packet;
  logic       skip_to_frame;
  logic [2:0] frames_pending;
  logic       emit;
  logic       opening;
  logic       request_close;

  wire last_pixel = line_end && last_row;
  wire can_open = frames_pending != FRAMES_QUEUED;
  wire from_input = state == SEQ_IDLE || state == SEQ_OPEN;

  // output word towards S0
  always_comb begin
    case (state)
      SEQ_IDLE: s0_valid = pixel_valid && pixel_frame && can_open;
      SEQ_OPEN: s0_valid = pixel_valid && !pixel_frame && !close_request;
      SEQ_PAD_LINE: s0_valid = 1'b1;
      SEQ_PAD_FRAME: s0_valid = 1'b1;
      default: s0_valid = 1'b0;
    endcase
  end

  assign emit = s0_valid && s0_ready;
  assign s0_data[127:0] = from_input ? pixel_data : 128'd0;
  assign s0_data[128] = state == SEQ_IDLE;
  assign s0_data[129] = line_end;
  assign s0_data[130] = last_pixel;

  // frame state
  always_comb begin
    state_next = state;
    pixel_take = 1'b0;
    opening = 1'b0;
    stray_pixel = 1'b0;
    request_close = 1'b0;
    frame_events = 8'd0;
    case (state)
      SEQ_IDLE: begin
        if (pixel_valid && pixel_frame) begin
          if (emit) begin
            pixel_take = 1'b1;
            opening = 1'b1;
            if (pixel_line) begin
              state_next = SEQ_PAD_LINE;
              frame_events[LINE_SHORT] = 1'b1;
            end else begin
              state_next = SEQ_OPEN;
            end
          end
        end else if (pixel_valid) begin
          pixel_take = 1'b1;
          stray_pixel = !skip_to_frame;
        end
      end
      SEQ_OPEN: begin
        if (close_request) begin
          request_close = 1'b1;
        end else if (pixel_valid && pixel_frame) begin
          state_next = SEQ_PAD_FRAME;
          frame_events[FRAME_SHORT] = 1'b1;
        end else if (emit) begin
          pixel_take = 1'b1;
          if (last_pixel) begin
            state_next = SEQ_IDLE;
          end else if (line_end && !pixel_line) begin
            state_next = SEQ_CUT_LINE;
            frame_events[LINE_LONG] = 1'b1;
          end else if (!line_end && pixel_line) begin
            state_next = SEQ_PAD_LINE;
            frame_events[LINE_SHORT] = 1'b1;
          end
        end
      end
      SEQ_CUT_LINE: begin
        if (close_request) begin
          request_close = 1'b1;
        end else if (pixel_valid && pixel_frame) begin
          state_next = SEQ_PAD_FRAME;
          frame_events[FRAME_SHORT] = 1'b1;
        end else if (pixel_valid) begin
          pixel_take = 1'b1;
          if (pixel_line) begin
            state_next = SEQ_OPEN;
          end
        end
      end
      SEQ_PAD_LINE: begin
        if (emit && last_pixel) begin
          state_next = SEQ_IDLE;
        end else if (emit && line_end) begin
          state_next = SEQ_OPEN;
        end
      end
      SEQ_PAD_FRAME: begin
        if (emit && last_pixel) begin
          state_next = SEQ_IDLE;
        end
      end
      default: begin
        state_next = SEQ_IDLE;
      end
    endcase
    if (request_close) begin
      state_next = SEQ_PAD_FRAME;
      frame_events[FRAME_SHORT] = 1'b1;
      frame_events[CLOSED] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // position of the next pixel, counted down to the line and frame ends
  always_ff @(posedge clk) begin
    if (emit) begin
      if (state == SEQ_IDLE) begin
        column_left <= width - 8'd2;
        row_left <= height - 10'd1;
      end else if (line_end) begin
        column_left <= width - 8'd1;
        row_left <= row_left - 10'd1;
      end else begin
        column_left <= column_left - 8'd1;
      end
    end
  end

  // width is at least 3 and height at least 2, so the first pixel ends neither
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_end <= 1'b0;
      last_row <= 1'b0;
    end else if (emit) begin
      if (state == SEQ_IDLE) begin
        line_end <= 1'b0;
        last_row <= 1'b0;
      end else if (line_end) begin
        line_end <= 1'b0;
        last_row <= row_left == 10'd1;
      end else begin
        line_end <= column_left == 8'd1;
      end
    end
  end

  // geometry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= 8'd240;
    end else if (width_write) begin
      width <= geometry_value[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      height <= 10'd256;
    end else if (height_write) begin
      height <= geometry_value;
    end
  end

  // flags of the open frame and of the next frame to open
  assign parser_events[3:0] = 4'd0;
  assign parser_events[PACKET_DROPPED] = event_dropped;
  assign parser_events[PACKET_BAD] = event_bad;
  assign parser_events[GEOMETRY_BAD] = event_geometry;
  assign parser_events[CLOSED] = 1'b0;

  always_comb begin
    if (opening) begin
      frame_flags_next = early_flags | frame_events;
      early_flags_next = 8'd0;
    end else if (frame_open) begin
      frame_flags_next = frame_flags | frame_events | parser_events;
      early_flags_next = early_flags;
    end else begin
      frame_flags_next = frame_flags;
      early_flags_next = early_flags | parser_events;
      early_flags_next[FRAME_LONG] = early_flags[FRAME_LONG] || stray_pixel;
    end
  end

  always_ff @(posedge clk) begin
    frame_flags <= frame_flags_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_flags <= 8'd0;
    end else begin
      early_flags <= early_flags_next;
    end
  end

  // a frame closed by a trunk packet is followed by a silent discard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_for_packet <= 1'b0;
    end else if (state_next == SEQ_PAD_FRAME && state != SEQ_PAD_FRAME) begin
      pad_for_packet <= request_close;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_to_frame <= 1'b0;
    end else if (opening) begin
      skip_to_frame <= 1'b0;
    end else if (state == SEQ_PAD_FRAME && emit && last_pixel) begin
      skip_to_frame <= pad_for_packet;
    end
  end

  // frames that opened and wait for their status word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_pending <= 3'd0;
    end else if (opening && !status_sent) begin
      frames_pending <= frames_pending + 3'd1;
    end else if (status_sent && !opening) begin
      frames_pending <= frames_pending - 3'd1;
    end
  end

  // assertions wait for the first reset, because a simulation may start
  // from any state; synthesis drops this flag with the assertions
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && assert_armed) begin
      pending_bound : assert (frames_pending <= FRAMES_QUEUED);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= frames_pending == 3'd0 && state == SEQ_IDLE && chain_idle;
    end
  end

  assign frame_open = state != SEQ_IDLE;
  assign padding = state == SEQ_PAD_LINE || state == SEQ_PAD_FRAME;
  assign record_valid = emit && last_pixel;
  assign record_flags = frame_flags_next;

endmodule
