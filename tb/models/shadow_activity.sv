// Open lag shadow clock gates, for the count of the shadow clock pulses in
// the bench built with SHADOW_COUNT. The bench may not reach inside dut,
// and the names inside it differ between the RTL and the flattened RTL that
// mutant runs simulate, so each clock gate model reports its own instance
// name (%m) when its latch opens or closes, and the package keeps only the
// lags' shadow gates, whose paths hold "u_lag" and "u_gate" in both. Reports
// come a few times a readout, not once a pulse. Gate-level runs replace the
// kit's cells with their own logic, so they have no gate model to report.
package shadow_activity;

  int open_gates = 0;
  bit last_moved;
  bit gate_open[string];

  function automatic bit has(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  // A gate whose first report is a close started open before any report,
  // so it stays counted closed: only a change from the state on record
  // moves the count.
  function automatic bit gate_moved(string path, bit open);
    if (!(has(path, "u_lag") && has(path, "u_gate"))) return 0;
    if (!gate_open.exists(path)) gate_open[path] = 0;
    if (gate_open[path] == open) return 0;
    gate_open[path] = open;
    open_gates += open ? 1 : -1;
    return 1;
  endfunction

  // shadow gates that have reported at least once
  function automatic int gates_seen();
    return gate_open.num();
  endfunction

endpackage
