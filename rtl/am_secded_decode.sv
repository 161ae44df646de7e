// Decoder of the (49,42) SEC-DED code that guards each golden road word.
module am_secded_decode (
  input  logic [48:0] word,           // {p, c[5:0], pattern[41:0]}
  output logic [48:0] corrected,
  output logic        single_error,
  output logic        double_error,
  output logic        error_high      // the flipped bit lies in word[48:32]
);

  // HAMMING POSITIONS
  // Pattern bit k sits at the k-th position that is not a power of two, check
  // bit c[j] at position 2^j.
  function automatic logic [5:0] code(input int index);
    int count;
    code = 6'd0;
    count = 0;
    if (index >= 42) begin
      code = 6'd1 << (index - 42);
    end else begin
      for (int place = 3; place < 64; place++) begin
        if ((place & (place - 1)) != 0) begin
          if (count == index)
            code = 6'(place);
          count++;
        end
      end
    end
  endfunction

  function automatic logic [47:0] column(input int check);
    logic [5:0] place;
    for (int index = 0; index < 48; index++) begin
      place = code(index);
      column[index] = place[check];
    end
  endfunction

  // SYNDROME
  logic [5:0] syndrome;
  logic       parity;

  for (genvar j = 0; j < 6; j++) begin : g_syndrome
    assign syndrome[j] = ^(word[47:0] & column(j));
  end

  assign parity = ^word;

  // CORRECTION
  logic [48:0] flip;

  for (genvar i = 0; i < 48; i++) begin : g_flip
    assign flip[i] = parity && (syndrome == code(i));
  end

  assign flip[48] = parity && (syndrome == 6'd0);

  assign corrected = word ^ flip;
  assign single_error = parity && (syndrome <= 6'd48);
  assign double_error = (syndrome != 6'd0 && !parity) || (parity && syndrome > 6'd48);
  assign error_high = |flip[48:32];

endmodule
