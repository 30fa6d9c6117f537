`ifndef PHB_SRAM_FAULT_SVH
`define PHB_SRAM_FAULT_SVH

// One cell fault for the SRAM models, set by the testbench to check the memory BIST. While kind is NONE,
// which is the default, the models read and write exactly as the macros do.
package phb_sram_fault;

  // FAULT KINDS
  localparam int NONE       = 0;
  localparam int STUCK_0    = 1;
  localparam int STUCK_1    = 2;
  localparam int COUPLING_1 = 3;  // a write that raises the aggressor cell sets the victim cell
  localparam int COUPLING_0 = 4;  // a write that raises the aggressor cell clears the victim cell
  localparam int RETENTION  = 5;  // the victim cell loses a 0 held longer than hold_cycles

  // MACRO TYPES
  localparam int DATA_BANK  = 1;  // fakeram_256x128
  localparam int SMALL_RAM  = 2;  // fakeram7_256x32, link memory and directory banks
  localparam int FLOW_TABLE = 4;  // fakeregfile_128x64
  localparam int EVERY_TYPE = 7;

  // SETTINGS
  int kind        = NONE;
  int types       = 0;            // macro types that carry the fault, one bit each
  int row         = 0;            // victim row
  int column      = 0;            // victim bit, also the aggressor's
  int aggressor   = 0;            // aggressor row of a coupling fault
  int hold_cycles = 0;

  function automatic bit applies(int macro_type);
    return kind != NONE && (types & macro_type) != 0;
  endfunction

  // The word a read of address returns. Each model keeps whether its aggressor cell has disturbed the
  // victim cell since the victim row was last written, and how many cycles ago that write was.
  function automatic logic [127:0] sense(int macro_type, int address, logic [127:0] word, bit disturbed, int age);
    if (!applies(macro_type) || address != row)
      return word;
    case (kind)
      STUCK_0:    word[column] = 1'b0;
      STUCK_1:    word[column] = 1'b1;
      COUPLING_1: word[column] = word[column] | disturbed;
      COUPLING_0: word[column] = word[column] & ~disturbed;
      RETENTION:  word[column] = word[column] | (age > hold_cycles);
      default:    ;
    endcase
    return word;
  endfunction

  function automatic bit disturbs(int macro_type, int address, logic [127:0] old_word, logic [127:0] new_word);
    return applies(macro_type) && (kind == COUPLING_1 || kind == COUPLING_0) && address == aggressor && !old_word[column] && new_word[column];
  endfunction

  function automatic bit rewrites(int macro_type, int address);
    return applies(macro_type) && address == row;
  endfunction

endpackage

`endif
