// -----------------------------------------------------------------------------
// class_filter.sv : mask bits with the class threshold, revision eco1
// -----------------------------------------------------------------------------
// The layout of eco1 places this logic between the class mask registers and
// the mask lookup of M1, so that the lookup drops every class at or above the
// threshold. Both registers come in inverted, as the scan flops give them,
// and the threshold 16 is held as 0.
module class_filter (
  input  logic [3:0]  threshold_n,
  input  logic [15:1] mask_n,
  output logic [15:1] filter_n
);

  logic [3:0] threshold;

  assign threshold = ~threshold_n;

  always_comb begin
    for (int class_index = 1; class_index < 16; class_index++) begin
      filter_n[class_index] = mask_n[class_index] &
                              ~((threshold != 4'd0) & (4'(class_index) >= threshold));
    end
  end

endmodule
