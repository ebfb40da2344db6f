// Sizes shared by the top and the link partition
package tpg_pkg;

  // Descriptors per link, from the first synthesis (16 to 48 accepted)
  localparam int DESC_DEPTH = 44;

endpackage
