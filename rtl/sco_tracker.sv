// Sampling-clock offset tracker. The slope sigma is measured from the phase
// drift between two consecutive preambles and refined after every LMS symbol
// from the equalizer's phase errors. Both cases are a sum of index times
// phase, built by one multiply-accumulate pipeline, followed by one product
// with a 16-bit gain that we work out over 16 cycles by shift and add.
module sco_tracker (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               be_advance,

  // symbol context and configuration
  input  logic               ctx_start,
  input  logic               ctx_preamble,
  input  logic [11:0]        ctx_number,
  input  logic [15:0]        cfg_sco_gain,
  input  logic [15:0]        cfg_sco_track_gain,

  // preamble drift from the estimator
  input  logic               drift_valid,
  input  logic               drift_last,
  input  logic [7:0]         drift_carrier,
  input  logic [15:0]        drift0,
  input  logic [15:0]        drift1,

  // phase errors of LMS symbols from the equalizer
  input  logic               trk_valid,
  input  logic [10:0]        trk_m,
  input  logic [15:0]        trk_err0,
  input  logic [15:0]        trk_err1,
  input  logic               trk_end,

  output logic [31:0]        sigma,
  output logic               busy
);

  // Saturate to 32 bits
  function automatic logic signed [31:0] saturate(input logic signed [40:0] value);
    if (value > 41'sh0_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -41'sh0_8000_0000) begin
      return {1'b1, 31'd0};
    end else begin
      return value[31:0];
    end
  endfunction

  logic gclk;
  logic advance;

  logic        preamble;
  logic        consecutive;
  logic        previous_valid;
  logic [11:0] previous_number;
  logic [15:0] gain;

  logic               end_pending;
  logic               sum_valid;
  logic               sum_end;
  logic [10:0]        sum_index;
  logic signed [16:0] sum_phase;
  logic               product_valid;
  logic               product_end;
  logic signed [22:0] product_low;
  logic signed [21:0] product_high;
  logic signed [39:0] total;
  logic               total_end;

  logic               scaling;
  logic [3:0]         scale_step;
  logic signed [39:0] scaled;
  logic signed [40:0] scaled_sum;
  logic               applying;

  assign advance = be_advance;

  // Clock gate
  clock_gate u_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (ctx_start | trk_end | end_pending | (advance & (drift_valid | trk_valid | sum_valid | sum_end | product_valid | product_end | total_end | scaling | applying))),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Symbol start
  always_ff @(posedge gclk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else if (ctx_start) begin
      previous_valid <= ctx_preamble;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      preamble <= 1'b0;
      consecutive <= 1'b0;
    end else if (ctx_start) begin
      preamble <= ctx_preamble;
      consecutive <= previous_valid && ctx_number != 12'd0 && ctx_number == previous_number + 12'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (ctx_start && ctx_preamble) begin
      previous_number <= ctx_number;
    end
  end

  // End of an LMS symbol
  // trk_end is a one-cycle pulse that may fall in a stall, so it is held
  // until the pipeline moves and then follows the last product.
  always_ff @(posedge gclk) begin
    if (rst) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= (trk_end | end_pending) & ~advance;
    end
  end

  // Index times the sum of both ports' phases
  // The product is split at index bit 6 and joined in the accumulator, which
  // keeps the multiplier inside one clock period.
  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_end <= 1'b0;
      product_valid <= 1'b0;
      product_end <= 1'b0;
      total_end <= 1'b0;
    end else if (advance) begin
      sum_valid <= drift_valid | trk_valid;
      sum_end <= (drift_valid & drift_last) | trk_end | end_pending;
      product_valid <= sum_valid;
      product_end <= sum_end;
      total_end <= product_end;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      if (drift_valid) begin
        sum_index <= {3'b000, drift_carrier};
        sum_phase <= 17'(signed'(drift0)) + 17'(signed'(drift1));
      end else begin
        sum_index <= trk_m;
        sum_phase <= 17'(signed'(trk_err0)) + 17'(signed'(trk_err1));
      end
      product_low <= 23'(signed'({1'b0, sum_index[5:0]}) * sum_phase);
      product_high <= 22'(signed'({1'b0, sum_index[10:6]}) * sum_phase);
    end
  end

  always_ff @(posedge gclk) begin
    if (ctx_start) begin
      total <= 40'sd0;
    end else if (advance && product_valid) begin
      total <= total + 40'(product_low) + 40'(product_high) * 40'sd64;
    end
  end

  // Gain product, floor(total * gain / 2^16) after 16 steps
  assign scaled_sum = 41'(scaled) + (gain[0] ? 41'(total) : 41'sd0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      scaling <= 1'b0;
      applying <= 1'b0;
    end else if (advance) begin
      if (total_end && (consecutive || !preamble)) begin
        scaling <= 1'b1;
      end else if (scaling && scale_step == 4'd15) begin
        scaling <= 1'b0;
      end
      applying <= scaling && scale_step == 4'd15;
    end
  end

  always_ff @(posedge gclk) begin
    if (ctx_start) begin
      gain <= ctx_preamble ? cfg_sco_gain : cfg_sco_track_gain;
    end else if (advance && scaling) begin
      gain <= gain >> 1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      scale_step <= 4'd0;
    end else if (advance && scaling) begin
      scale_step <= scale_step + 4'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      if (total_end) begin
        scaled <= 40'sd0;
      end else if (scaling) begin
        scaled <= 40'(scaled_sum >>> 1);
      end
    end
  end

  // Slope update
  always_ff @(posedge gclk) begin
    if (rst) begin
      sigma <= 32'sd0;
    end else if (ctx_start && ctx_preamble && ctx_number == 12'd0) begin
      sigma <= 32'sd0;
    end else if (advance && applying) begin
      if (preamble) begin
        sigma <= saturate(41'(scaled));
      end else begin
        sigma <= saturate(41'(signed'(sigma)) + 41'(scaled >>> 16));
      end
    end
  end

  assign busy = trk_end | end_pending | (drift_valid & drift_last) | sum_end | product_end | total_end | scaling | applying;

endmodule
