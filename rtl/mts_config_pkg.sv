// Build-time configuration shared by the top and the hardened partition
package mts_config_pkg;

  // Channels per partition; the top supports 6 and 8
  localparam int CHANNELS = 8;

endpackage
