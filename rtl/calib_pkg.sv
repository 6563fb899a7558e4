// Sizing parameter shared by the top and the partition
package calib_pkg;

  // Lanes per partition, 2 to 4
  localparam int LANES = 4;

endpackage
