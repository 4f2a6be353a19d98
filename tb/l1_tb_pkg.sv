package l1_tb_pkg;

  `include "random_source.svh"
  `include "l2_model.svh"
  `include "shootdown_initiator.svh"
  `include "l1_ref_model.svh"

endpackage
