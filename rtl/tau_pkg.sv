// Types shared by the tau finder units.
package tau_pkg;

  // CANDIDATE FROM THE WINDOW ENGINE
  typedef struct packed {
    logic [12:0] single_et;
    logic [13:0] merged_et;
    logic        merged;      // secondary at or above merge threshold
    logic [14:0] iso;         // 7x7 sum less own towers
    logic        half;
    logic [4:0]  eta;
    logic [6:0]  phi;         // centre row
    logic [2:0]  em;          // seed tower EM fraction
    logic        overflow;    // row had more seeds than lanes
  } candidate_t;

endpackage
