// two lanes of three cells, two of them SLVT, under a top with one RVT cell,
// a tap, a filler and a macro: 4 of 7 standard cells are SLVT (57.14%)

module lane (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp33_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_inv (
    .A(n1),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_L u_buf (
    .A(n2),
    .Y(y)
  );
endmodule

module top (a, b, y0, y1, z);
  input a;
  input b;
  output y0;
  output y1;
  output z;
  wire [127:0] rd;
  lane u_lane_0 (
    .a(a),
    .b(b),
    .y(y0)
  );
  lane u_lane_1 (
    .a(b),
    .b(a),
    .y(y1)
  );
  INVx2_ASAP7_75t_R u_out (
    .A(rd[0]),
    .Y(z)
  );
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  fakeram_256x128 u_ram (
    .clk(a),
    .ce_in(b),
    .we_in(1'b0),
    .addr_in(8'd0),
    .wd_in(128'd0),
    .rd_out(rd)
  );
endmodule
