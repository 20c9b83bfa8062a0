// ===========================================================================
// sre_tb_pkg.sv  Constants and arithmetic of the testbench
// ===========================================================================

`timescale 1ns/1ps

package sre_tb_pkg;

  // =========================================================================
  // Pixel path
  // =========================================================================
  localparam int LINE        = 2048;
  localparam int POSITIONS   = 4096;
  localparam int MIN_PERIOD  = 2144;
  localparam int JOIN_WINDOW = 4;
  localparam int HISTORY_MAX = 6;
  localparam int COEFF_SETS  = 4;
  localparam int TAPS        = 9;
  localparam int SAMPLE_MAX  = 16383;

  localparam int TRAIL = 0;
  localparam int LEAD  = 1;

  // =========================================================================
  // Register map
  // =========================================================================
  localparam int ADDR_ID         = 'h000;
  localparam int ADDR_CTRL       = 'h004;
  localparam int ADDR_CONFIG     = 'h008;
  localparam int ADDR_COMMIT     = 'h00C;
  localparam int ADDR_STATUS     = 'h010;
  localparam int ADDR_PARAM      = 'h014;
  localparam int ADDR_MBIST      = 'h018;
  localparam int ADDR_MBIST_FAIL = 'h01C;
  localparam int ADDR_COEFF      = 'h100;

  localparam logic [31:0] ID_VALUE = 32'h5352_4501;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int CTRL_ENABLE     = 1;
  localparam int CTRL_IRQ_ENABLE = 2;

  localparam int MBIST_START = 1;

  // =========================================================================
  // STATUS bits
  // =========================================================================
  localparam logic [8:0] TRAIL_SHORT = 9'h001;
  localparam logic [8:0] TRAIL_LONG  = 9'h002;
  localparam logic [8:0] TRAIL_STRAY = 9'h004;
  localparam logic [8:0] TRAIL_EARLY = 9'h008;
  localparam logic [8:0] LEAD_SHORT  = 9'h010;
  localparam logic [8:0] LEAD_LONG   = 9'h020;
  localparam logic [8:0] LEAD_STRAY  = 9'h040;
  localparam logic [8:0] LEAD_EARLY  = 9'h080;
  localparam logic [8:0] SKEW        = 9'h100;

  function automatic logic [8:0] short_bit(int array);
    return array == TRAIL ? TRAIL_SHORT : LEAD_SHORT;
  endfunction

  function automatic logic [8:0] long_bit(int array);
    return array == TRAIL ? TRAIL_LONG : LEAD_LONG;
  endfunction

  function automatic logic [8:0] stray_bit(int array);
    return array == TRAIL ? TRAIL_STRAY : LEAD_STRAY;
  endfunction

  function automatic logic [8:0] early_bit(int array);
    return array == TRAIL ? TRAIL_EARLY : LEAD_EARLY;
  endfunction

  // =========================================================================
  // Line faults of the stimulus
  // =========================================================================
  localparam int FAULT_NONE = 0;
  localparam int FAULT_GAP  = 1;   // valid low once at fault_at, line runs one cycle longer
  localparam int FAULT_CUT  = 2;   // line ends after fault_at samples
  localparam int FAULT_LONG = 3;   // one sample too many

  // =========================================================================
  // Arithmetic
  // =========================================================================
  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int coeff_address(int set, int tap);
    return ADDR_COEFF + 64 * set + 4 * tap;
  endfunction

  function automatic int coefficient_set(int gain);
    return (gain * COEFF_SETS) >> 3;
  endfunction

  function automatic int from_ten_bits(int raw);
    return (raw & 'h200) != 0 ? (raw & 'h3FF) - 1024 : raw & 'h3FF;
  endfunction

  function automatic int round_saturate(longint acc);
    longint rounded;
    rounded = (acc + 128) >>> 8;
    if (rounded < 0)
      return 0;
    if (rounded > SAMPLE_MAX)
      return SAMPLE_MAX;
    return int'(rounded);
  endfunction

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

endpackage
