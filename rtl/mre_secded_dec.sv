module mre_secded_dec
  import mre_pkg::*;
(
  input  logic [CODE_W-1:0] code,
  output logic [DESC_W-1:0] data,
  output logic              corrected,
  output logic              uncorrectable
);

  logic [5:0] syndrome;
  logic       parity_error;

  always_comb begin
    for (int check = 0; check < 6; check++) begin
      syndrome[check] = ^(code & secded_check_mask(check));
    end
  end

  assign parity_error = ^code;

  // an odd number of flips is taken as one, at the syndrome's position
  always_comb begin
    for (int index = 0; index < DESC_W; index++) begin
      data[index] = code[secded_position(index)] ^ (parity_error & (syndrome == 6'(secded_position(index))));
    end
  end

  assign corrected = parity_error;
  assign uncorrectable = ~parity_error & (syndrome != '0);

endmodule
