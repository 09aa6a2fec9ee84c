package ddf_pkg;

  // signature fields
  localparam int SIG_WIDTH = 35;
  localparam int SLICE_BITS = 3;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 24;
  localparam int PPA_BITS = 30;
  localparam int LPA_BITS = 30;
  localparam int LINE_BITS = 512;
  localparam int SLICES = 8;

  // decision kinds
  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_DUPLICATE = 2'd1;
  localparam logic [1:0] KIND_UNIQUE = 2'd2;
  localparam logic [1:0] KIND_FREE_ONLY = 2'd3;

  // decision flags
  localparam int FLAG_INSERTED = 0;
  localparam int FLAG_VERIFY_FAILED = 1;
  localparam int FLAG_OVERFLOW = 2;

  // verify tag {slice, entry, generation}
  localparam int ENTRY_BITS = 6;
  localparam int VTAG_BITS = 10;

  // credits across the slice edge
  localparam int OP_CREDITS = 12;
  localparam int VQ_CREDITS = 2;
  localparam int DQ_CREDITS = 4;
  localparam int FP_DEPTH = 8;
  localparam int RSP_WAIT_MAX = 4;

  // table entry layout
  localparam int ENTRY_WIDTH = 64;
  localparam int E_TAG_LSB = 0;
  localparam int E_PTR_LSB = 24;
  localparam int E_COUNT_LSB = 54;
  localparam int E_VALID = 62;
  localparam int E_PARITY = 63;
  localparam logic [7:0] COUNT_STICKY = 8'd255;

  // register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ERRINJ = 8'h08;
  localparam logic [7:0] REG_CNT_WRITES = 8'h10;
  localparam logic [7:0] REG_CNT_ZERO = 8'h14;
  localparam logic [7:0] REG_CNT_DUPLICATE = 8'h18;
  localparam logic [7:0] REG_CNT_UNIQUE = 8'h1C;
  localparam logic [7:0] REG_CNT_FREED = 8'h20;
  localparam logic [7:0] REG_CNT_OVERFLOW = 8'h24;
  localparam logic [7:0] REG_CNT_VERIFY_FAIL = 8'h28;
  localparam logic [7:0] REG_CNT_PARITY = 8'h2C;
  localparam logic [7:0] REG_CNT_STALE = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h0DDF_0001;

endpackage
