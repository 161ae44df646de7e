// A flop takes its D in each cycle in which its clock net ticks and holds otherwise.
(* techmap_celltype = "$dff" *)
module gated_flop (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire tick = CLK_POLARITY ? CLK : !CLK;

  $ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(tick ? D : Q), .Q(Q));
endmodule

// A flop with an asynchronous load shows AD while the load is asserted and
// takes its D only in the cycles in which its clock net ticks.
(* techmap_celltype = "$aldff" *)
module gated_load_flop (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1;
  parameter ALOAD_POLARITY = 1;

  input              CLK;
  input              ALOAD;
  input  [WIDTH-1:0] AD;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire             tick = CLK_POLARITY ? CLK : !CLK;
  wire             load = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire [WIDTH-1:0] held;

  $ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(load ? AD : (tick ? D : held)), .Q(held));

  assign Q = load ? AD : held;
endmodule
