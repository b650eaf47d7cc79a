// Sizes and field layout shared by the top and the rule slices.
package pcl_pkg;

  // SIZING
  localparam int LANES = 3;          // chunk positions per slice pass
  localparam int SLICES = 4;
  localparam int BANKS = 8;
  localparam int POSITIONS = 8;
  localparam int CREDITS = 8;

  // KEY AND FIELDS
  localparam int KEY_W = 104;
  localparam int TAG_W = 16;
  localparam int FIELDS = 5;
  localparam int RANGE_FIELDS = 4;
  localparam int PROTO_W = 8;

  // TABLES
  localparam int CHUNK_W = 64;
  localparam int CHUNK_ADDR_W = 11;
  localparam int BANK_ADDR_W = 8;
  localparam int RULE_W = 9;         // rule within a slice
  localparam int MATCH_RULE_W = 11;  // {slice, rule}
  localparam int TREE_WORDS = 64;
  localparam int TREE_BITS = 256;
  localparam int TREE_NODE_KEYS = 7;
  localparam int ROOT_KEYS = 3;
  localparam int RECORD_WORDS = 256;
  localparam int RECORD_BITS = 128;
  localparam int SLICE_RECORD_W = 32;
  localparam int STAGE_BITS = 256;

  // TABLE TARGETS
  localparam int TARGET_TREE = 0;    // 0..3
  localparam int TARGET_RECORD = 4;  // 4..8
  localparam int TARGET_ROOT = 9;    // 9..12
  localparam int TARGET_BANK = 16;   // 16..47, or 16..79 with eight slices

  // BIST MACRO NUMBERS
  localparam int MACRO_TREE = 0;     // 0..3
  localparam int MACRO_RECORD = 4;   // 4..8
  localparam int MACRO_BANK = 9;     // 9..40, or 9..72 with eight slices

  function automatic int field_width(input int field);
    case (field)
      0, 1: field_width = 32;
      2, 3: field_width = 16;
      default: field_width = 8;
    endcase
  endfunction

  function automatic int field_lsb(input int field);
    case (field)
      0: field_lsb = 72;
      1: field_lsb = 40;
      2: field_lsb = 24;
      3: field_lsb = 8;
      default: field_lsb = 0;
    endcase
  endfunction

  // PART SIZES
  // The top's units take the slice count, four in the 2K part and eight in the 4K part.
  function automatic int record_width(input int slices);
    record_width = SLICE_RECORD_W * slices;
  endfunction

  function automatic int match_rule_width(input int slices);
    match_rule_width = RULE_W + $clog2(slices);
  endfunction

  function automatic int target_width(input int slices);
    target_width = $clog2(TARGET_BANK + BANKS * slices);
  endfunction

  function automatic int inject_width(input int slices);
    inject_width = $clog2(MACRO_BANK + BANKS * slices);
  endfunction

  function automatic int fail_units(input int slices);
    fail_units = RANGE_FIELDS + FIELDS + slices;
  endfunction

endpackage
