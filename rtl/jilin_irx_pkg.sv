// Shared sizes, register map and arithmetic constants
package jilin_irx_pkg;

  // Radix-4 butterflies per cycle (1 or 2)
  parameter int BUTTERFLIES = 1;

  // Sample and buffer sizes
  localparam int SAMPLE_WIDTH = 12;
  localparam int MEMORY_WIDTH = 16;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int ROW_WIDTH = 128;
  localparam int ROWS = 256;
  localparam int ROWS_SHORT = 64;
  localparam int POINTS_LONG = 4096;
  localparam int POINTS_SHORT = 512;
  localparam int BINS_LONG = 2048;
  localparam int BINS_SHORT = 256;
  localparam int MASK_WIDTH = 15;
  localparam int EXPONENT_WIDTH = 5;
  localparam int NUMBER_WIDTH = 12;

  // Channel table
  localparam int TABLE_WIDTH = 256;
  localparam int TABLE_ENTRIES = 2048;
  localparam int CARRIERS_SHORT = 256;

  // Log and phase formats
  localparam logic signed [15:0] LOG_ZERO = 16'sh8000;
  localparam int LOG_FRACTION = 10;
  localparam int VECTOR_GAIN_OFFSET = 2785;
  localparam int ROTATE_GAIN_OFFSET = 737;
  localparam int ESTIMATE_OFFSET = 8192;
  localparam int EQUALIZE_OFFSET = 2048;
  localparam int LMS_TARGET = 9216;
  localparam int CORDIC_STAGES = 14;
  localparam logic [15:0] PHASE_HALF = 16'h8000;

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

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h4A49_5258;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] LMS_CONFIG_RESET = 32'h0062_0201;
  localparam logic [15:0] SCO_GAIN_RESET = 16'd7019;
  localparam logic [15:0] SCO_TRACK_GAIN_RESET = 16'd256;

  // Bus address map (byte address bits [14:13])
  localparam logic [1:0] AREA_REGISTERS = 2'b00;
  localparam logic [1:0] AREA_TABLE0 = 2'b10;
  localparam logic [1:0] AREA_TABLE1 = 2'b11;

  // Compute reset seen by the fabric, extra hclk cycles of ERROR
  localparam int RESET_ERROR_CYCLES = 3;

endpackage
