package dsb_pkg;

  typedef struct packed {
    logic [6:0] hop;
    logic [7:0] frame;
    logic [5:0] interval;
    logic       frame_last;
  } interval_info_t;

endpackage
