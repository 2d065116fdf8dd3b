// Leading zero count of a 31-bit value

module llr_leading_zeros (
  input  logic [30:0] value,
  output logic [4:0]  count
);

  // Count over pairs of bits, then pairs of groups. A 1 below bit 0 makes zero count 31.
  function automatic logic [4:0] leading_zeros(input logic [31:0] bits);
    logic [15:0]      zero;
    logic [15:0][4:0] total;
    for (int g = 0; g < 16; g++) begin
      zero[g] = ~(bits[2*g+1] | bits[2*g]);
      total[g] = {4'b0000, ~bits[2*g+1]};
    end
    for (int level = 1; level < 5; level++) begin
      for (int g = 0; g < (16 >> level); g++) begin
        total[g] = zero[2*g+1] ? (total[2*g] | (5'd1 << level)) : total[2*g+1];
        zero[g] = zero[2*g+1] & zero[2*g];
      end
    end
    return total[0];
  endfunction

  assign count = leading_zeros({value, 1'b1});

endmodule
