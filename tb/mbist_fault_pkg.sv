// ======================================================================
// mbist_fault_pkg.sv  Fault and mode settings for the SRAM models
// ======================================================================

package mbist_fault_pkg;

  // Fault kinds
  localparam int FAULT_NONE     = 0;
  localparam int FAULT_STUCK_0  = 1;
  localparam int FAULT_STUCK_1  = 2;
  localparam int FAULT_RISE     = 3;
  localparam int FAULT_FALL     = 4;
  localparam int FAULT_ALIAS    = 5;
  localparam int FAULT_COUPLING = 6;
  localparam int FAULT_MASK     = 7;

  // Macro numbers, in the order of the collar flags
  localparam int MACROS = 7;

  // Set by the testbench. fault_macro -1 injects nothing.
  int fault_macro   = -1;
  int fault_kind    = FAULT_NONE;
  int fault_address = 0;
  int fault_bit     = 0;
  int fault_other   = 0;
  bit scan_shift    = 1'b0;
  bit reset_low     = 1'b1;

  // Set by the models
  int macros_present = 0;
  int fault_effects  = 0;
  int violations     = 0;

endpackage
