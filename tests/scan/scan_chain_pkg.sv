package scan_chain_pkg;

  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 32;
  localparam logic [MARKER_BITS-1:0] MARKER = 32'hE4C1_7A93;

  int chain_length [CHAINS];
  int chain_group [CHAINS][$];

  // Flip-flop lines must be numbered 1, 2, 3 ... in each chain. A map that
  // skips or repeats a position is refused rather than counted.
  function automatic void read_chain_map(string path);
    int file;
    string line;
    int chain;
    string position;
    string name;
    string group;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "chain map %s cannot be read", path);
    chain_length = '{default: 0};
    for (chain = 0; chain < CHAINS; chain++)
      chain_group[chain].delete();
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      if ($sscanf(line, "%d %s %s %s", chain, position, name, group) != 4 || chain < 0 || chain >= CHAINS)
        $fatal(1, "chain map line not understood: %s", line);
      if (position == "-")
        continue;
      if (position.atoi() != chain_length[chain] + 1)
        $fatal(1, "chain map: chain %0d position %s follows %0d", chain, position, chain_length[chain]);
      chain_length[chain]++;
      chain_group[chain].push_back(group.atoi());
    end
    $fclose(file);

    for (chain = 0; chain < CHAINS; chain++)
      if (chain_length[chain] == 0)
        $fatal(1, "chain map: chain %0d is empty", chain);
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    foreach (chain_length[chain])
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    return longest;
  endfunction

  // first shift cycle at which the whole marker came out, or -1
  function automatic int find_marker(const ref logic bits []);
    for (int start = 0; start + MARKER_BITS <= bits.size(); start++) begin
      int matched = 1;
      for (int bit_index = 0; bit_index < MARKER_BITS && matched; bit_index++)
        if (bits[start + bit_index] !== MARKER[MARKER_BITS - 1 - bit_index])
          matched = 0;
      if (matched)
        return start;
    end
    return -1;
  endfunction

endpackage
