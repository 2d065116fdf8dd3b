// Carrier datapath latencies

package llr_carrier_pkg;

  localparam int LANE_LATENCY = 5;
  localparam int MOMENTS_LATENCY = 6;
  localparam int CORRELATOR_LATENCY = 1;

endpackage
