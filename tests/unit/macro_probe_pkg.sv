package macro_probe_pkg;

  typedef struct {
    int          macro;
    bit          write;
    bit          unknown;
    logic [8:0]  addr;
    logic [31:0] wdata;
    logic [31:0] wmask;
  } access_t;

  access_t     accesses [$];
  logic [31:0] rdata [4];

endpackage
