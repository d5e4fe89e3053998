// Top sixteen bits of a 40-bit value from its highest set bit, with the value's bit length.
module rsc_normalizer (
  input  logic [39:0] value,
  output logic [15:0] mantissa,
  output logic [5:0]  length     // zero for a zero value
);

  logic [5:0]  shift_count;
  logic [39:0] aligned;

  // HIGHEST SET BIT
  always_comb begin
    shift_count = 6'd40;
    for (int position = 0; position < 40; position++) begin
      if (value[position]) begin
        shift_count = 6'(39 - position);
      end
    end
  end

  assign length = 6'd40 - shift_count;

  // ALIGNMENT
  assign aligned = value << shift_count;
  assign mantissa = aligned[39:24];

endmodule
