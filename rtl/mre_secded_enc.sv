module mre_secded_enc
  import mre_pkg::*;
(
  input  logic [DESC_W-1:0] data,
  output logic [CODE_W-1:0] code
);

  localparam logic [CODE_W-1:0] OVERALL_MASK = secded_overall_mask();

  logic [CODE_W-1:0] spread;

  // data bits at the non-power-of-two positions
  always_comb begin
    spread = '0;
    for (int index = 0; index < DESC_W; index++) begin
      spread[secded_position(index)] = data[index];
    end
  end

  always_comb begin
    code = spread;
    for (int check = 0; check < 6; check++) begin
      code[1 << check] = ^(spread & secded_check_mask(check));
    end
    code[0] = ^(spread & OVERALL_MASK);
  end

endmodule
