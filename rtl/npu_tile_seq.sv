module npu_tile_seq
  import npu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  input  logic       in_frame,
  input  logic       in_line,
  input  logic       in_last,
  output logic       in_pop,
  output logic       slot_go,

  input  logic       out_valid,
  input  logic       out_free,
  output logic       out_push,
  output logic       out_frame,
  output logic       out_line,
  output logic       out_last,

  input  logic       cfg_accept,
  output logic       sts_idle,
  output logic       busy,

  output logic       slot_start,

  output logic       c1_row_rd,
  output logic       c1_row_sel,
  output logic [7:0] c1_row_addr,
  output logic       c1_tap_zero,
  output logic       c2_row_rd,
  output logic       c2_row_sel,
  output logic [7:0] c2_row_addr,
  output logic       c2_tap_zero,

  output logic       skip_cross,
  output logic [1:0] skip_part,
  output logic       skip_write,
  output logic       skip_read
);

  localparam int PASSES = SLOT_CYCLES / 144;
  localparam logic LAST_PASS = 1'(PASSES - 1);

  // slot counters
  logic       running;
  logic [7:0] cycle;
  logic       pass;
  logic       last_pass;
  logic       slot_end;
  logic       last_cycle;
  logic       tail_run;
  logic [4:0] tail;

  // input position
  logic [7:0] next_col;
  logic       next_par;
  logic [9:0] in_y;
  logic [7:0] in_wm1;
  logic       frame_open;
  logic [8:0] flush_count;
  logic [8:0] flush_next;
  logic       flush_pending;
  logic       pixel;
  logic [7:0] cur_col;
  logic       cur_par;
  logic [9:0] cur_y;
  logic       in_wrap;
  logic       frame_end;
  logic [8:0] in_hist1;
  logic [8:0] in_hist2;
  logic [8:0] in_hist3;

  // conv1 output position
  logic [7:0] x1;
  logic       par1;
  logic [9:0] y1;
  logic [7:0] wm1_1;
  logic [9:0] hm1_1;
  logic       hv1;
  logic       act1;
  logic       start1;
  logic       wrap1;
  logic [8:0] c1_hist1;
  logic [8:0] c1_hist2;
  logic [8:0] c1_hist3;

  // conv2 output position
  logic [7:0] x2;
  logic       par2;
  logic [9:0] y2;
  logic [7:0] wm1_2;
  logic [9:0] hm1_2;
  logic       hv2;
  logic       act2;
  logic       start2;
  logic       wrap2;

  // output bookkeeping
  logic [1:0] pending;
  logic [2:0] committed;
  logic       room;
  logic       can_flush;
  logic       meta_valid;
  logic       idle_next;

  assign last_pass = (pass == LAST_PASS);
  assign slot_end = last_cycle;

  // slot start, from registered conditions only
  // room is judged on the previous cycle's counts; a push leaves the sum unchanged and a
  // drain only lowers it, so the stale value never admits a slot too early
  assign committed = {2'd0, out_valid} + {2'd0, !out_free} + {1'b0, pending};
  assign can_flush = flush_pending && !frame_open;
  assign slot_go = rst_n && (!running || slot_end) && room && (in_valid || can_flush) && !cfg_accept;
  assign in_pop = slot_go && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
      last_cycle <= 1'b0;
    end else begin
      room <= committed <= 3'd1;
      last_cycle <= running && (cycle == 8'd142) && last_pass;
    end
  end

  // position logic below acts only with slot_go, so a present pixel is the slot's pixel
  assign pixel = in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 8'd0;
      pass <= 1'b0;
    end else if (slot_go) begin
      running <= 1'b1;
      cycle <= 8'd0;
      pass <= 1'b0;
    end else if (slot_end) begin
      running <= 1'b0;
      cycle <= 8'd0;
      pass <= 1'b0;
    end else if (running) begin
      if (cycle == 8'd143) begin
        cycle <= 8'd0;
        pass <= 1'b1;
      end else begin
        cycle <= cycle + 8'd1;
      end
    end
  end

  // each convolution runs its own copy of the slot counter from this pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= slot_go;
    end
  end

  // tail of a slot: handoff and skip add run past its end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_run <= 1'b0;
      tail <= 5'd0;
    end else if (slot_end) begin
      tail_run <= 1'b1;
      tail <= 5'd0;
    end else if (tail_run) begin
      tail_run <= tail != 5'd31;
      tail <= tail + 5'd1;
    end
  end

  // input position, flush slots continuing the raster
  // a frame that starts inside a flush line takes the next line, so that its row buffer
  // writes trail the reads still due for the previous frame
  always_comb begin
    if (pixel && in_frame) begin
      cur_col = 8'd0;
      cur_par = (next_col != 8'd0) ? !next_par : next_par;
      cur_y = 10'd0;
    end else begin
      cur_col = next_col;
      cur_par = next_par;
      cur_y = in_y;
    end
  end

  assign in_wrap = pixel ? in_line : (next_col == in_wm1);
  assign frame_end = pixel && in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_col <= 8'd0;
      next_par <= 1'b0;
      in_y <= 10'd0;
      in_wm1 <= 8'd0;
      frame_open <= 1'b0;
      flush_count <= 9'd0;
      flush_pending <= 1'b0;
    end else if (slot_go) begin
      next_col <= in_wrap ? 8'd0 : cur_col + 8'd1;
      next_par <= in_wrap ? !cur_par : cur_par;
      in_y <= (pixel && in_line) ? cur_y + 10'd1 : cur_y;
      if (pixel && in_line && (cur_y == 10'd0)) begin
        in_wm1 <= cur_col;
      end
      if (pixel) begin
        frame_open <= !in_last;
      end
      flush_count <= flush_next;
      flush_pending <= flush_next != 9'd0;
    end
  end

  // flush of 2W + 3 slots after a frame's last pixel
  always_comb begin
    if (frame_end) begin
      flush_next = {in_wm1, 1'b0} + 9'd5;
    end else if (flush_pending) begin
      flush_next = flush_count - 9'd1;
    end else begin
      flush_next = 9'd0;
    end
  end

  // positions of the last slots, for the row buffer writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_hist1 <= 9'd0;
      in_hist2 <= 9'd0;
      in_hist3 <= 9'd0;
      c1_hist1 <= 9'd0;
      c1_hist2 <= 9'd0;
      c1_hist3 <= 9'd0;
    end else if (slot_go) begin
      in_hist1 <= {cur_par, cur_col};
      in_hist2 <= in_hist1;
      in_hist3 <= in_hist2;
      c1_hist1 <= {par1, x1};
      c1_hist2 <= c1_hist1;
      c1_hist3 <= c1_hist2;
    end
  end

  // conv1 starts a frame when input pixel (1, 1) arrives
  assign start1 = pixel && (cur_col == 8'd1) && (cur_y == 10'd1);
  assign wrap1 = x1 == wm1_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1 <= 8'd0;
      par1 <= 1'b0;
      y1 <= 10'd0;
      wm1_1 <= 8'd0;
      hm1_1 <= 10'd0;
      hv1 <= 1'b0;
      act1 <= 1'b0;
    end else if (slot_go) begin
      if (start1) begin
        x1 <= 8'd0;
        par1 <= !cur_par;
        y1 <= 10'd0;
        wm1_1 <= in_wm1;
        act1 <= 1'b1;
      end else if (wrap1) begin
        x1 <= 8'd0;
        par1 <= !par1;
        y1 <= y1 + 10'd1;
        if (hv1 && (y1 == hm1_1)) begin
          act1 <= 1'b0;
        end
      end else begin
        x1 <= x1 + 8'd1;
      end
      if (frame_end) begin
        hm1_1 <= cur_y;
        hv1 <= 1'b1;
      end else if (start1) begin
        hv1 <= 1'b0;
      end
    end
  end

  // conv2 starts a frame one slot after conv1 output (1, 1)
  assign start2 = act1 && (x1 == 8'd1) && (y1 == 10'd1);
  assign wrap2 = x2 == wm1_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x2 <= 8'd0;
      par2 <= 1'b0;
      y2 <= 10'd0;
      wm1_2 <= 8'd0;
      hm1_2 <= 10'd0;
      hv2 <= 1'b0;
      act2 <= 1'b0;
    end else if (slot_go) begin
      if (start2) begin
        x2 <= 8'd0;
        par2 <= !par1;
        y2 <= 10'd0;
        wm1_2 <= wm1_1;
        act2 <= 1'b1;
      end else if (wrap2) begin
        x2 <= 8'd0;
        par2 <= !par2;
        y2 <= y2 + 10'd1;
        if (hv2 && (y2 == hm1_2)) begin
          act2 <= 1'b0;
        end
      end else begin
        x2 <= x2 + 8'd1;
      end
      if (start2) begin
        hm1_2 <= frame_end ? cur_y : hm1_1;
        hv2 <= hv1 || frame_end;
      end else if (frame_end && !hv2) begin
        hm1_2 <= cur_y;
        hv2 <= 1'b1;
      end
    end
  end

  // tap masks of the current slot
  logic       left1;
  logic       right1;
  logic       top1;
  logic       bottom1;
  logic       left2;
  logic       right2;
  logic       top2;
  logic       bottom2;
  logic [3:0] tap;
  logic [1:0] column;
  logic       upper;
  logic       row_cycle;
  logic       row_write;
  logic       c1_row_mask;
  logic       c2_row_mask;
  logic       c1_delay_mask;
  logic       c2_delay_mask;
  logic [7:0] c1_addr;
  logic [7:0] c2_addr;

  assign left1 = x1 == 8'd0;
  assign right1 = x1 == wm1_1;
  assign top1 = y1 == 10'd0;
  assign bottom1 = hv1 && (y1 == hm1_1);
  assign left2 = x2 == 8'd0;
  assign right2 = x2 == wm1_2;
  assign top2 = y2 == 10'd0;
  assign bottom2 = hv2 && (y2 == hm1_2);

  assign tap = cycle[7:4];
  assign row_cycle = running && (cycle[3:0] == 4'd0) && (tap <= 4'd5);
  assign row_write = running && last_pass && (cycle == 8'd89);

  always_comb begin
    case (tap)
      4'd0, 4'd3, 4'd6: column = 2'd0;
      4'd1, 4'd4, 4'd7: column = 2'd1;
      default: column = 2'd2;
    endcase
  end

  assign upper = tap <= 4'd2;

  assign c1_row_mask = !act1 || ((column == 2'd0) && left1) || ((column == 2'd2) && right1) || (upper && top1);
  assign c2_row_mask = !act2 || ((column == 2'd0) && left2) || ((column == 2'd2) && right2) || (upper && top2);
  assign c1_delay_mask = !act1 || bottom1 || ((column == 2'd0) && left1) || ((column == 2'd2) && right1);
  assign c2_delay_mask = !act2 || bottom2 || ((column == 2'd0) && left2) || ((column == 2'd2) && right2);

  always_comb begin
    case (column)
      2'd0: c1_addr = x1 - 8'd1;
      2'd1: c1_addr = x1;
      default: c1_addr = x1 + 8'd1;
    endcase
  end

  always_comb begin
    case (column)
      2'd0: c2_addr = x2 - 8'd1;
      2'd1: c2_addr = x2;
      default: c2_addr = x2 + 8'd1;
    endcase
  end

  // row buffer requests: six reads a pass, one write in the last pass, on one address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_row_rd <= 1'b0;
      c2_row_rd <= 1'b0;
    end else begin
      c1_row_rd <= row_cycle && !c1_row_mask;
      c2_row_rd <= row_cycle && !c2_row_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      c1_row_sel <= in_hist3[8];
      c1_row_addr <= in_hist3[7:0];
      c2_row_sel <= c1_hist3[8];
      c2_row_addr <= c1_hist3[7:0];
    end else begin
      c1_row_sel <= upper ? !par1 : par1;
      c1_row_addr <= c1_addr;
      c2_row_sel <= upper ? !par2 : par2;
      c2_row_addr <= c2_addr;
    end
    if (tap <= 4'd5) begin
      c1_tap_zero <= c1_row_mask;
      c2_tap_zero <= c2_row_mask;
    end else begin
      c1_tap_zero <= c1_delay_mask;
      c2_tap_zero <= c2_delay_mask;
    end
  end

  // skip fifo steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_cross <= 1'b0;
      skip_write <= 1'b0;
      skip_read <= 1'b0;
    end else begin
      skip_cross <= running && !pass && (cycle >= 8'd9) && (cycle <= 8'd12);
      skip_write <= running && !pass && (cycle == 8'd15);
      skip_read <= running && !pass && (cycle == 8'd19);
    end
  end

  always_ff @(posedge clk) begin
    skip_part <= cycle[1:0] - 2'd1;
  end

  // output sideband of the closing slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
    end else if (slot_end) begin
      meta_valid <= act2;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      out_frame <= left2 && top2;
      out_line <= right2;
      out_last <= right2 && bottom2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_push <= 1'b0;
    end else begin
      out_push <= tail_run && (tail == 5'd12) && meta_valid;
    end
  end

  // results started and not yet in the output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'd0;
    end else begin
      pending <= pending + 2'(running && !pass && (cycle == 8'd0) && act2) - 2'(out_push);
    end
  end

  // status
  assign idle_next = !in_valid && !out_valid && out_free && !running && !tail_run && (pending == 2'd0) && !flush_pending && !frame_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= idle_next;
    end
  end

  assign busy = !rst_n || running || tail_run || in_valid || flush_pending;

  // assertions wait for the first reset, because a simulation may start
  // from any state; synthesis drops this flag with the assertions
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !out_push || out_free)
    else $error("output stage full at a push");

endmodule
