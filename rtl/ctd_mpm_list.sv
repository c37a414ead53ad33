// Most-probable-mode list of a luma coding unit from its two candidates.
module ctd_mpm_list (
  input  logic [6:0] candidate_a,
  input  logic [6:0] candidate_b,
  output logic [4:0][6:0] list
);

  // Angular neighbors, 2 + ((mode + k) % 64)
  function automatic logic [6:0] angular(input logic [6:0] mode, input logic [6:0] step);
    logic [6:0] sum;
    sum = mode + step;
    return {1'b0, sum[5:0]} + 7'd2;
  endfunction

  localparam logic [6:0] STEP_MINUS_1 = 7'd61;    // one mode down
  localparam logic [6:0] STEP_PLUS_1 = 7'd127;    // (mode - 1) % 64, one mode up
  localparam logic [6:0] STEP_MINUS_2 = 7'd60;
  localparam logic [6:0] STEP_PLUS_2 = 7'd0;

  logic       angular_a;
  logic       angular_b;
  logic [6:0] low;
  logic [6:0] high;
  logic [6:0] difference;
  logic [6:0] single;

  assign angular_a = candidate_a > 7'd1;
  assign angular_b = candidate_b > 7'd1;
  assign low = (candidate_a < candidate_b) ? candidate_a : candidate_b;
  assign high = (candidate_a < candidate_b) ? candidate_b : candidate_a;
  assign difference = high - low;
  assign single = high;

  always_comb begin
    if (angular_a && candidate_a == candidate_b) begin
      list[0] = candidate_a;
      list[1] = angular(candidate_a, STEP_MINUS_1);
      list[2] = angular(candidate_a, STEP_PLUS_1);
      list[3] = angular(candidate_a, STEP_MINUS_2);
      list[4] = angular(candidate_a, STEP_PLUS_2);
    end else if (angular_a && angular_b) begin
      list[0] = candidate_a;
      list[1] = candidate_b;
      if (difference == 7'd1) begin
        list[2] = angular(low, STEP_MINUS_1);
        list[3] = angular(high, STEP_PLUS_1);
        list[4] = angular(low, STEP_MINUS_2);
      end else if (difference >= 7'd62) begin
        list[2] = angular(low, STEP_PLUS_1);
        list[3] = angular(high, STEP_MINUS_1);
        list[4] = angular(low, STEP_PLUS_2);
      end else if (difference == 7'd2) begin
        list[2] = angular(low, STEP_PLUS_1);
        list[3] = angular(low, STEP_MINUS_1);
        list[4] = angular(high, STEP_PLUS_1);
      end else begin
        list[2] = angular(low, STEP_MINUS_1);
        list[3] = angular(low, STEP_PLUS_1);
        list[4] = angular(high, STEP_MINUS_1);
      end
    end else if (angular_a || angular_b) begin
      list[0] = single;
      list[1] = angular(single, STEP_MINUS_1);
      list[2] = angular(single, STEP_PLUS_1);
      list[3] = angular(single, STEP_MINUS_2);
      list[4] = angular(single, STEP_PLUS_2);
    end else begin
      list[0] = 7'd1;
      list[1] = 7'd50;
      list[2] = 7'd18;
      list[3] = 7'd46;
      list[4] = 7'd54;
    end
  end

endmodule
