// Shared sizes and record layout
`ifndef REX_FLOWS
`define REX_FLOWS 16
`endif

package rex_pkg;

  // Sizing
  localparam int FLOWS = `REX_FLOWS;
  localparam int CONTEXT_WIDTH = $clog2(FLOWS);
  localparam int ENGINES = 8;
  localparam int REGION_WORDS = 128 / FLOWS;
  localparam int REGION_BYTES = REGION_WORDS * 8;
  localparam int OFFSET_WIDTH = $clog2(REGION_BYTES);
  localparam int COUNT_WIDTH = $clog2(REGION_BYTES + 1);
  localparam int INPUT_CREDITS = 6;
  localparam int CREDIT_WIDTH = $clog2(INPUT_CREDITS + 1);
  localparam int MATCH_CREDITS = 4;

  // State and label
  localparam int STATE_WIDTH = 11;
  localparam int CLASS_WIDTH = 6;
  localparam int LABEL_WIDTH = 12;
  localparam int GROUPS = 4;
  localparam logic [CLASS_WIDTH-1:0] PAD_CLASS = 6'd63;

  // Bank word fields
  localparam int WORD_LABEL_A = 0;
  localparam int WORD_NEXT_A = 12;
  localparam int WORD_MASK_A = 23;
  localparam int WORD_LABEL_B = 25;
  localparam int WORD_NEXT_B = 37;
  localparam int WORD_MASK_B = 48;
  localparam int WORD_DEFAULT = 50;
  localparam int WORD_HAS_DEFAULT = 61;

  // Engine tables on the configuration port
  localparam logic [3:0] TABLE_MAP_FIRST = 4'd8;
  localparam logic [3:0] TABLE_MAP_SECOND = 4'd9;
  localparam logic [3:0] TABLE_START = 4'd10;

  // Match record, as the engine sends it (the top adds the engine number in bits 63:61)
  localparam int RECORD_WIDTH = 61;
  localparam int RECORD_COUNT = 0;
  localparam int RECORD_SECOND_BYTE = 24;
  localparam int RECORD_FIRST_BYTE = 32;
  localparam int RECORD_MASK = 40;
  localparam int RECORD_STATE = 42;
  localparam int RECORD_GROUP = 53;
  localparam int RECORD_CONTEXT = 55;

endpackage
