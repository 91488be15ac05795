// Register file of the compute domain. Register accesses are answered in the next cycle, and
// channel table reads are passed to the table and answered when it returns the entry. The
// configuration outputs feed the units, which take their own copy as a symbol starts.
module reg_file
  import jilin_irx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // register bridge
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [14:2] reg_addr,
  input  logic [28:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // channel table reads
  output logic        tab_req,
  output logic        tab_port,
  output logic [10:0] tab_index,
  input  logic        tab_ack,
  input  logic [31:0] tab_rdata,

  // configuration
  output logic        rx_enable,
  output logic        cfg_constellation,
  output logic [7:0]  cfg_lms_symbols,
  output logic [3:0]  cfg_mu_start,
  output logic [3:0]  cfg_mu_max,
  output logic [15:0] cfg_sco_gain,
  output logic [15:0] cfg_sco_track_gain,
  output logic [12:0] cfg_first_guard,
  output logic [12:0] cfg_head_guard,
  output logic [12:0] cfg_payload_guard,
  output logic [3:0]  cfg_head_symbols,

  // status
  output logic        overflow_clear,
  input  logic        overflow,
  input  logic [15:0] drop_count,
  input  logic        table_valid,
  input  logic        fft_busy,
  input  logic        backend_busy,
  input  logic [31:0] sigma,
  input  logic        pre_done,
  input  logic        sym_done,
  input  logic [4:0]  exponent
);

  // Clock gate
  logic gclk;
  logic table_pending;

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (reg_req | table_pending | reg_ack | overflow_clear | pre_done | sym_done),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Decode
  logic [11:0] offset;
  logic table_access;
  logic table_read;
  logic register_write;

  assign offset = {reg_addr[11:2], 2'b00};
  assign table_access = reg_addr[14];
  assign table_read = reg_req & table_access & ~reg_write;
  assign register_write = reg_req & reg_write & ~table_access;

  // Configuration registers
  always_ff @(posedge gclk) begin
    if (rst) begin
      rx_enable <= CONTROL_RESET[0];
      cfg_constellation <= LMS_CONFIG_RESET[0];
      cfg_lms_symbols <= LMS_CONFIG_RESET[15:8];
      cfg_mu_start <= LMS_CONFIG_RESET[19:16];
      cfg_mu_max <= LMS_CONFIG_RESET[23:20];
      cfg_sco_gain <= SCO_GAIN_RESET;
      cfg_sco_track_gain <= SCO_TRACK_GAIN_RESET;
      cfg_first_guard <= GUARD_START_RESET[12:0];
      cfg_head_guard <= GUARD_START_RESET[28:16];
      cfg_payload_guard <= GUARD_PAYLOAD_RESET[12:0];
      cfg_head_symbols <= GUARD_PAYLOAD_RESET[19:16];
    end else if (register_write) begin
      case (offset)
        REG_CONTROL: begin
          rx_enable <= reg_wdata[0];
        end
        REG_LMS_CONFIG: begin
          cfg_constellation <= reg_wdata[0];
          cfg_lms_symbols <= reg_wdata[15:8];
          cfg_mu_start <= reg_wdata[19:16];
          cfg_mu_max <= reg_wdata[23:20];
        end
        REG_SCO_GAIN: begin
          cfg_sco_gain <= reg_wdata[15:0];
        end
        REG_SCO_TRACK_GAIN: begin
          cfg_sco_track_gain <= reg_wdata[15:0];
        end
        REG_GUARD_START: begin
          cfg_first_guard <= reg_wdata[12:0];
          cfg_head_guard <= reg_wdata[28:16];
        end
        REG_GUARD_PAYLOAD: begin
          cfg_payload_guard <= reg_wdata[12:0];
          cfg_head_symbols <= reg_wdata[19:16];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      overflow_clear <= 1'b0;
    end else begin
      overflow_clear <= register_write & (offset == REG_STATUS) & reg_wdata[0];
    end
  end

  // Symbol counters and exponents
  logic [15:0] symbol_count;
  logic [15:0] preamble_count;
  logic [4:0] data_exponent;
  logic [4:0] preamble_exponent;

  always_ff @(posedge gclk) begin
    if (rst) begin
      symbol_count <= '0;
      data_exponent <= '0;
    end else if (sym_done) begin
      symbol_count <= symbol_count + 16'd1;
      data_exponent <= exponent;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      preamble_count <= '0;
      preamble_exponent <= '0;
    end else if (pre_done) begin
      preamble_count <= preamble_count + 16'd1;
      preamble_exponent <= exponent;
    end
  end

  // Read multiplexer
  logic [31:0] register_value;

  always_comb begin
    case (offset)
      REG_ID: register_value = ID_VALUE;
      REG_VERSION: register_value = VERSION_VALUE;
      REG_CONTROL: register_value = {31'd0, rx_enable};
      REG_STATUS: register_value = {28'd0, backend_busy, fft_busy, table_valid, overflow};
      REG_DROP_COUNT: register_value = {16'd0, drop_count};
      REG_LMS_CONFIG: register_value = {8'd0, cfg_mu_max, cfg_mu_start, cfg_lms_symbols, 7'd0, cfg_constellation};
      REG_SCO_GAIN: register_value = {16'd0, cfg_sco_gain};
      REG_SCO_TRACK_GAIN: register_value = {16'd0, cfg_sco_track_gain};
      REG_SCO_SLOPE: register_value = sigma;
      REG_EXPONENT: register_value = {19'd0, preamble_exponent, 3'd0, data_exponent};
      REG_SYMBOL_COUNT: register_value = {16'd0, symbol_count};
      REG_PREAMBLE_COUNT: register_value = {16'd0, preamble_count};
      REG_GUARD_START: register_value = {3'd0, cfg_head_guard, 3'd0, cfg_first_guard};
      REG_GUARD_PAYLOAD: register_value = {12'd0, cfg_head_symbols, 3'd0, cfg_payload_guard};
      default: register_value = '0;
    endcase
  end

  // Answer
  always_ff @(posedge gclk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      tab_req <= 1'b0;
      table_pending <= 1'b0;
    end else begin
      reg_ack <= (reg_req & ~table_read) | (table_pending & tab_ack);
      tab_req <= table_read;
      if (table_read) begin
        table_pending <= 1'b1;
      end else if (tab_ack) begin
        table_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (reg_req) begin
      tab_port <= reg_addr[13];
      tab_index <= reg_addr[12:2];
    end
  end

  always_ff @(posedge gclk) begin
    if (reg_req & ~table_access & ~reg_write) begin
      reg_rdata <= register_value;
    end else if (table_pending & tab_ack) begin
      reg_rdata <= tab_rdata;
    end
  end

endmodule
