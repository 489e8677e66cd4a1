// Entry layouts shared by the two halves of the host port
package host_pkg;

  // kind of a result queue entry, in bits [65:64], with the ring part in [67:66]
  localparam logic [1:0] SIDE_DATA   = 2'd0;
  localparam logic [1:0] SIDE_WRITE  = 2'd1;
  localparam logic [1:0] SIDE_RECORD = 2'd2;
  localparam logic [1:0] SIDE_MARKER = 2'd3;

  // register response codes
  localparam logic [1:0] CODE_OK        = 2'd0;
  localparam logic [1:0] CODE_NOT_READY = 2'd1;
  localparam logic [1:0] CODE_NO_REG    = 2'd2;
  localparam logic [1:0] CODE_MALFORMED = 2'd3;

endpackage
