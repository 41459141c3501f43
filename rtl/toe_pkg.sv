// ----------------------------------------------------------------------------
// toe_pkg.sv  sizes and codes shared by the toe units
// ----------------------------------------------------------------------------

package toe_pkg;

  // sizing
  parameter int PENDING_ENTRIES = 32;
  localparam int TAG_WIDTH       = 6;
  localparam int PAYLOAD_SLOTS   = 32;
  localparam int SLOT_WIDTH      = 5;
  localparam int AXI_IDS         = 16;
  localparam int WINDOWS         = 16;

  // piece kinds
  localparam logic [1:0] KIND_NREAD    = 2'd0;
  localparam logic [1:0] KIND_NWRITE_R = 2'd1;
  localparam logic [1:0] KIND_SWRITE   = 2'd2;
  localparam logic [1:0] KIND_LOCAL    = 2'd3;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // RapidIO codes
  localparam logic [3:0] FTYPE_NREAD    = 4'd2;
  localparam logic [3:0] FTYPE_NWRITE   = 4'd5;
  localparam logic [3:0] FTYPE_SWRITE   = 4'd6;
  localparam logic [3:0] FTYPE_RESPONSE = 4'd13;
  localparam logic [3:0] TTYPE_NREAD    = 4'd4;
  localparam logic [3:0] TTYPE_NWRITE_R = 4'd5;
  localparam logic [3:0] TTYPE_NO_DATA  = 4'd0;
  localparam logic [3:0] TTYPE_DATA     = 4'd8;
  localparam logic [3:0] STATUS_DONE    = 4'd0;
  localparam logic [3:0] STATUS_ERROR   = 4'd7;

endpackage
