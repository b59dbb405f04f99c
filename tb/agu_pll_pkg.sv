// Testbench control of the PLL model

package agu_pll_pkg;

  // holds LOCK low while set
  bit pll_force_unlock = 0;

endpackage
