// Memory faults that the benches inject through the register file model

package tsu_fault_pkg;

  // The next read of row fault_row, in a memory whose instance path holds
  // both fault_scope and fault_memory, inverts stored bit fault_bit first.
  // Every variable has an initial value, because a gate-level start fills
  // the bench's uninitialised variables at random.
  bit fault_armed = 1'b0;
  string fault_scope = "";
  string fault_memory = "";
  int fault_row = 0;
  int fault_bit = 0;
  int faults_injected = 0;

  function automatic bit path_holds(string path, string part);
    if (part.len() == 0)
      return 1;
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic void arm(string scope, string memory, int row, int bit_index);
    fault_scope = scope;
    fault_memory = memory;
    fault_row = row;
    fault_bit = bit_index;
    fault_armed = 1'b1;
  endfunction

  function automatic void disarm();
    fault_armed = 1'b0;
  endfunction

  // Called by the model on each read. The path is compared only while a
  // fault is armed, to keep the common read cheap.
  function automatic bit strikes(string path, int row);
    if (!fault_armed || row != fault_row)
      return 0;
    if (!path_holds(path, fault_scope) || !path_holds(path, fault_memory))
      return 0;
    fault_armed = 1'b0;
    faults_injected++;
    return 1;
  endfunction

endpackage
