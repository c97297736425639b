package pb_pkg;

  // sizing parameter, 4 to 8 lanes
  localparam int RECON_LANES = 8;

  // cell and bank geometry
  localparam int CELL_BITS = 512;
  localparam int BANKS = 10;
  localparam int DATA_BANKS = 8;
  localparam int BANK_BITS = 64;
  localparam int ROWS = 256;
  localparam int ADDR_BITS = 8;

  // partitions, queues and pointers
  localparam int PARTS = 4;
  localparam int PART_BITS = 2;
  localparam int QUEUES = 64;
  localparam int QUEUE_BITS = 6;
  localparam int PTR_BITS = PART_BITS + ADDR_BITS;
  localparam int BYTES_BITS = 7;

  // descriptor feedthrough
  localparam int DESC_BITS = 256;

  // scan chains, partition chains first on the top's ports
  localparam int PART_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = PARTS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // partition read latency, input register edge to response register edge
  localparam int PART_LATENCY = (RECON_LANES == 8) ? 4 : 5;

endpackage
