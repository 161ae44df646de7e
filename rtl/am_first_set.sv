// Lowest set bit of the 256-bit road bitmap, by a radix-4 tree of group flags.
module am_first_set (
  input  logic [255:0] bits,
  output logic         found,
  output logic [7:0]   index,         // zero when nothing is found
  output logic [255:0] rest           // bits without the lowest set one
);

  function automatic logic [1:0] pick(input logic [3:0] flags);
    if (flags[0])
      pick = 2'd0;
    else if (flags[1])
      pick = 2'd1;
    else if (flags[2])
      pick = 2'd2;
    else if (flags[3])
      pick = 2'd3;
    else
      pick = 2'd0;
  endfunction

  function automatic logic lower(input logic [3:0] flags, input int count);
    lower = |(flags & ((4'd1 << count) - 4'd1));
  endfunction

  // GROUPS OF 4
  logic [63:0] any4;
  logic [1:0]  index4 [64];

  for (genvar g = 0; g < 64; g++) begin : g_group4
    assign any4[g] = |bits[4*g +: 4];
    assign index4[g] = pick(bits[4*g +: 4]);
  end

  // GROUPS OF 16
  logic [15:0] any16;
  logic [3:0]  index16 [16];

  for (genvar g = 0; g < 16; g++) begin : g_group16
    logic [1:0] select;
    assign any16[g] = |any4[4*g +: 4];
    assign select = pick(any4[4*g +: 4]);
    assign index16[g] = {select, index4[4*g + int'(select)]};
  end

  // GROUPS OF 64
  logic [3:0] any64;
  logic [5:0] index64 [4];

  for (genvar g = 0; g < 4; g++) begin : g_group64
    logic [1:0] select;
    assign any64[g] = |any16[4*g +: 4];
    assign select = pick(any16[4*g +: 4]);
    assign index64[g] = {select, index16[4*g + int'(select)]};
  end

  // WHOLE BITMAP
  // The index is built as a tree of small muxes because a one-hot encoding
  // of the same function was mapped about three times deeper.
  logic [1:0] select256;

  assign select256 = pick(any64);
  assign found = |any64;
  assign index = {select256, index64[select256]};

  // REST
  for (genvar i = 0; i < 256; i++) begin : g_rest
    logic below;
    assign below = lower(bits[4*(i/4) +: 4], i % 4)
                || lower(any4[4*(i/16) +: 4], (i/4) % 4)
                || lower(any16[4*(i/64) +: 4], (i/16) % 4)
                || lower(any64, i/64);
    assign rest[i] = bits[i] && below;
  end

endmodule
