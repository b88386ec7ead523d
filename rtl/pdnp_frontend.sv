module pdnp_frontend
  import pdnp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic smp_valid,
  input  logic [2*SAMPLE_BITS-1:0] smp_data,
  input  logic [3:0][SAMPLE_BITS-1:0] levels,
  output logic noise_valid,
  output logic [3:0][3:0][NOISE_BITS-1:0] noise_history,
  output logic [2*SAMPLE_BITS-1:0] step_samples
);

  // sample delay from edge a+1 to the ACS output at a+7
  localparam int SAMPLE_DELAY = 6;

  logic input_valid;
  logic [1:0][SAMPLE_BITS-1:0] input_pair;
  logic [1:0][SAMPLE_BITS-1:0] newest_pair;
  logic [1:0][SAMPLE_BITS-1:0] older_pair;
  logic estimate_valid;
  logic [1:0][3:0][NOISE_BITS-1:0] estimate;
  logic [SAMPLE_DELAY-1:0][2*SAMPLE_BITS-1:0] sample_delay;

  function automatic logic [NOISE_BITS-1:0] noise_of(input logic [SAMPLE_BITS-1:0] sample,
                                                    input logic [SAMPLE_BITS-1:0] level);
    return {sample[SAMPLE_BITS-1], sample} - {level[SAMPLE_BITS-1], level};
  endfunction

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_pair <= smp_data;
  end

  // the last two valid pairs, zero before the first pair after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      newest_pair <= '0;
      older_pair <= '0;
    end else if (input_valid) begin
      newest_pair <= input_pair;
      older_pair <= newest_pair;
    end
  end

  // noise estimates of the pair
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 4; p++) begin
        estimate[k][p] <= noise_of(input_pair[k], levels[p]);
      end
    end
  end

  // noise history y[2i-2] to y[2i+1]
  // the older pair is estimated again from its samples, so that samples from before the first pair count as 0.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 4; p++) begin
        noise_history[k][p] <= noise_of(older_pair[k], levels[p]);
      end
    end
    noise_history[3:2] <= estimate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_valid <= 1'b0;
      noise_valid <= 1'b0;
    end else begin
      estimate_valid <= input_valid;
      noise_valid <= estimate_valid;
    end
  end

  // samples for the tentative record
  always_ff @(posedge clk) begin
    sample_delay[0] <= newest_pair;
    for (int k = 1; k < SAMPLE_DELAY; k++) begin
      sample_delay[k] <= sample_delay[k - 1];
    end
  end

  assign step_samples = sample_delay[SAMPLE_DELAY-1];

endmodule
