// Reset synchronizer

module dcc_reset_sync #(
  // Copies of the last stage, one for each group of registers it serves
  parameter int COPIES = 1
) (
  input  logic              clock,
  input  logic              reset_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset_out_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // Clear at once, release on the clock
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Two plain flops delay the clear to a clock edge as well, because every
  // functional register behind this has a synchronous reset.
  // The last stage has one copy for each group of registers, so that each
  // copy can stand beside the registers it resets.
  always_ff @(posedge clock) begin
    third_stage <= second_stage;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : copies
    logic fourth_stage;

    always_ff @(posedge clock) begin
      fourth_stage <= third_stage;
    end

    // Bypass in test mode
    assign reset_out_n[copy] = test_mode ? reset_in_n : fourth_stage;
  end

endmodule
