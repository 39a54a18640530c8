package hmr_pkg;

  localparam int FLOWS = 128;
  localparam int CELLS = 256;
  localparam int WORDS_PER_CELL = 4;
  localparam int SLOTS = 256;
  localparam int PORTS = 8;
  localparam int COPIES = 3;

  localparam int SCAN_CHAINS = 19;
  /* verilator lint_off UNUSEDPARAM */
  localparam int TOP_SCAN_CHAINS = 30;
  /* verilator lint_on UNUSEDPARAM */

  // packet contexts held per ingress path between header and retirement
  localparam int CONTEXTS = 4;

  localparam logic [31:0] SLICE_ID_WORD = 32'h484D_0001;

  // context kinds
  localparam logic [1:0] KIND_DISCARD = 2'd0;
  localparam logic [1:0] KIND_KEPT = 2'd1;
  localparam logic [1:0] KIND_REFUSED = 2'd2;
  localparam logic [1:0] KIND_STANDBY = 2'd3;

  // row and descriptor fields
  localparam int DEPARTURE_VALID_BIT = 52;
  localparam int DESCRIPTOR_LAST_BIT = 8;
  localparam int DESCRIPTOR_ERROR_BIT = 27;
  localparam int DESCRIPTOR_BANK_BIT = 28;

  // table regions of the register map
  localparam logic [3:0] TABLE_MERGE = 4'h1;
  localparam logic [3:0] TABLE_REPLICATION = 4'h2;
  localparam logic [3:0] TABLE_DEPARTURE = 4'h3;
  localparam logic [3:0] TABLE_HEADER_A = 4'h4;
  localparam logic [3:0] TABLE_HEADER_B = 4'h5;

endpackage
