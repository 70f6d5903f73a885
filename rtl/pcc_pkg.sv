// Canceller constants
package pcc_pkg;

  // Unit latencies, edge from input to output
  localparam int REFBUF_LATENCY  = 7;
  localparam int ROTATOR_LATENCY = 4;
  localparam int FILTER_LATENCY  = 6;
  localparam int LOCKDET_LATENCY = 4;

  // Ring and record sizes
  localparam int RING_SAMPLES = 4608;
  localparam int MAX_DELAY    = 4607;
  localparam int CONTEXTS     = 64;
  localparam int QUEUE_DEPTH  = 16;
  localparam int HISTORY      = 16;
  localparam int PREFETCH_LEAD = 64;

endpackage
