// Latch state of every clock gate model, for the benches' pulse counts
package gate_activity;

  // A bench may not reach inside dut, and the names inside it differ
  // between the RTL and the flattened RTL of mutant runs, so each gate model
  // reports its own instance name (%m) whenever its latch moves. A gate is
  // on record as closed until its first report, since its latch starts
  // unknown.
  string paths[$];
  bit    open_now[$];
  int    slot_of[string];
  bit    last_moved;

  function automatic bit gate_moved(string path, bit open);
    int slot;
    if (!slot_of.exists(path)) begin
      slot_of[path] = paths.size();
      paths.push_back(path);
      open_now.push_back(1'b0);
    end
    slot = slot_of[path];
    if (open_now[slot] == open) return 0;
    open_now[slot] = open;
    return 1;
  endfunction

  function automatic bit has(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  // The number that follows key in path, past any brackets or underscores
  // that a flattened name puts before it, or -1.
  function automatic int number_after(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        int j = i + key.len();
        int value = -1;
        while (j < path.len() && (path[j] == "[" || path[j] == "_")) j++;
        while (j < path.len() && path[j] >= "0" && path[j] <= "9") begin
          value = (value < 0 ? 0 : 10 * value) + int'(path[j]) - 48;
          j++;
        end
        return value;
      end
    end
    return -1;
  endfunction

endpackage
