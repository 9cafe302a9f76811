// Faults that the SRAM simulation models can carry, set by a testbench between accesses.
package sram_fault_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    NO_FAULT,
    STUCK_AT,         // one cell reads as value and ignores writes
    COUPLING,         // a rising write on one cell sets another cell to value
    ADDRESS           // the decoder selects other_row for row, so row is never reached
  } fault_kind_t;

  // ACTIVE FAULT
  // Only the model whose instance path holds "memory." carries it. Every change
  // moves generation on, so each model compares its path once per change.
  fault_kind_t kind = NO_FAULT;
  string       memory = "";
  int          row = 0;
  int          column = 0;
  int          other_row = 0;
  int          other_column = 0;
  bit          value = 1'b0;
  int unsigned generation = 0;

  // Each model counts itself in at time zero, so a bench can tell that the models are built in.
  int          models = 0;

  // The bench turns the enable switch rule on once every reset has acted, because registers
  // hold random values before that. A model reports a broken rule with $error.
  bit          check_switch = 1'b0;
  int          switch_errors = 0;

  function automatic void clear();
    kind = NO_FAULT;
    memory = "";
    generation++;
  endfunction

  function automatic void stuck_at(string name, int fault_row, int fault_column, bit fault_value);
    kind = STUCK_AT;
    memory = name;
    row = fault_row;
    column = fault_column;
    value = fault_value;
    generation++;
  endfunction

  function automatic void coupling(string name, int aggressor_row, int aggressor_column, int victim_row,
                                   int victim_column, bit victim_value);
    kind = COUPLING;
    memory = name;
    row = aggressor_row;
    column = aggressor_column;
    other_row = victim_row;
    other_column = victim_column;
    value = victim_value;
    generation++;
  endfunction

  function automatic void address(string name, int lost_row, int selected_row);
    kind = ADDRESS;
    memory = name;
    row = lost_row;
    other_row = selected_row;
    generation++;
  endfunction

  function automatic string describe();
    case (kind)
      STUCK_AT: return $sformatf("%s row %0d bit %0d stuck at %0d", memory, row, column, value);
      COUPLING: return $sformatf("%s row %0d bit %0d rising sets row %0d bit %0d to %0d", memory, row, column,
                                 other_row, other_column, value);
      ADDRESS:  return $sformatf("%s row %0d decoded as row %0d", memory, row, other_row);
      default:  return "no fault";
    endcase
  endfunction

  // True when path contains name followed by a dot.
  function automatic bit names(string path, string name);
    string wanted = {name, "."};
    if (name.len() == 0)
      return 0;
    for (int i = 0; i + wanted.len() <= path.len(); i++) begin
      if (path.substr(i, i + wanted.len() - 1) == wanted)
        return 1;
    end
    return 0;
  endfunction

endpackage
