// Log-sum-exp correction T[min(|a - b|, 63)], T[d] = round(16 ln(1 + exp(-d/16))), from the difference a - b

module ppc_lse_correction #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] difference,
  output logic [3:0]       value
);

  // A negative difference is looked up by its complement in a table shifted by one, so no negation
  // (and no carry chain) stands between the subtractor and the table.
  logic negative;
  logic beyond;
  logic [5:0] low;
  logic [6:0] distance;

  assign negative = difference[WIDTH-1];
  assign beyond = negative ? !(&difference[WIDTH-1:6]) : |difference[WIDTH-1:6];
  assign low = negative ? ~difference[5:0] : difference[5:0];
  assign distance = negative ? {1'b0, low} + 7'd1 : {1'b0, low};

  always_comb begin
    if (beyond)
      value = 4'd0;
    else if (distance < 7'd2)
      value = 4'd11;
    else if (distance < 7'd4)
      value = 4'd10;
    else if (distance < 7'd6)
      value = 4'd9;
    else if (distance < 7'd9)
      value = 4'd8;
    else if (distance < 7'd12)
      value = 4'd7;
    else if (distance < 7'd15)
      value = 4'd6;
    else if (distance < 7'd18)
      value = 4'd5;
    else if (distance < 7'd23)
      value = 4'd4;
    else if (distance < 7'd29)
      value = 4'd3;
    else if (distance < 7'd38)
      value = 4'd2;
    else if (distance < 7'd56)
      value = 4'd1;
    else
      value = 4'd0;
  end

endmodule
