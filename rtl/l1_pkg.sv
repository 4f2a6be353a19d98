package l1_pkg;

  // outstanding-load table entries per bank (16 to 48)
  parameter int OLT_ENTRIES = 32;

  // buffer depths, which are also the credit counts across partition edges
  parameter int IQ_DEPTH = 8;
  parameter int RET_DEPTH = 6;
  parameter int FQ_DEPTH = 4;
  parameter int L2Q_DEPTH = 2;

  // store data queue of each bank, in the l2 region of the top
  parameter int STORE_DEPTH = 2;

  // address fields
  parameter int VA_BITS = 47;
  parameter int TAG_BITS = 33;
  parameter int SET_BITS = 5;
  parameter int PAGE_BITS = 35;
  parameter int CTX_BITS = 8;
  parameter int ID_BITS = 6;
  parameter int INDEX_BITS = 6;

  // tag entry: {tag, ctx, sector valid[3:0], line valid}
  parameter int TAG_ENTRY_BITS = 46;

  parameter int SECTOR_BITS = 256;
  parameter int MASK_BITS = 32;

endpackage
