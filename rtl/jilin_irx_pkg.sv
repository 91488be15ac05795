// Shared sizes, register map and arithmetic constants
package jilin_irx_pkg;

  // Radix-4 butterflies per cycle (1 or 2)
  parameter int BUTTERFLIES = 1;

  // Buffer sizes
  localparam int BANKS = 4;
  localparam int POINTS_LONG = 4096;
  localparam int POINTS_SHORT = 512;

  // Log and phase formats
  localparam logic signed [15:0] LOG_ZERO = 16'sh8000;
  localparam int VECTOR_GAIN_OFFSET = 2785;
  localparam int ROTATE_GAIN_OFFSET = 737;
  localparam int ESTIMATE_OFFSET = 8192;
  localparam int EQUALIZE_OFFSET = 2048;
  localparam int LMS_TARGET = 9216;
  localparam int CORDIC_STAGES = 14;

  // CORDIC arctangents, a full turn is 65536
  localparam logic [15:0] ATAN [CORDIC_STAGES] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // Register offsets (byte address bits [11:0])
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_VERSION = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h010;
  localparam logic [11:0] REG_LMS_CONFIG = 12'h014;
  localparam logic [11:0] REG_SCO_GAIN = 12'h018;
  localparam logic [11:0] REG_SCO_TRACK_GAIN = 12'h01C;
  localparam logic [11:0] REG_SCO_SLOPE = 12'h020;
  localparam logic [11:0] REG_EXPONENT = 12'h024;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h028;
  localparam logic [11:0] REG_PREAMBLE_COUNT = 12'h02C;
  localparam logic [11:0] REG_GUARD_START = 12'h030;
  localparam logic [11:0] REG_GUARD_PAYLOAD = 12'h034;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h4A49_5258;
  localparam logic [31:0] VERSION_VALUE = 32'h0002_0000;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] LMS_CONFIG_RESET = 32'h0062_0201;
  localparam logic [15:0] SCO_GAIN_RESET = 16'd6180;
  localparam logic [15:0] SCO_TRACK_GAIN_RESET = 16'd256;
  localparam logic [31:0] GUARD_START_RESET = 32'h02F4_0728;
  localparam logic [31:0] GUARD_PAYLOAD_RESET = 32'h0002_022C;

  // Compute reset seen by the fabric, extra hclk cycles of ERROR
  localparam int RESET_ERROR_CYCLES = 3;

endpackage
