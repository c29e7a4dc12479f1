package scan_chain_pkg;

  localparam int CHAINS = 8;
  localparam int MARKER_BITS = 32;
  localparam logic [MARKER_BITS-1:0] MARKER = 32'hE4C1_7A93;

  localparam string MAP_COLUMNS = {"chain,scan_in_pad,scan_in_port,scan_out_pad,scan_out_port,group_order,",
                                    "length,position,kind,instance,cell,group,subtree,edge"};
  localparam int MAP_FIELDS = 14;

  int chain_length [CHAINS];
  int chain_group [CHAINS][$];

  function automatic string without_line_end(string line);
    int last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r"))
      last--;
    return line.substr(0, last);
  endfunction

  function automatic void split_fields(string line, ref string fields [$]);
    int start = 0;
    fields.delete();
    for (int index = 0; index <= line.len(); index++)
      if (index == line.len() || line[index] == ",") begin
        fields.push_back(line.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  // Flip-flop rows must be numbered 1, 2, 3 ... in each chain and end at the
  // chain's length. A map that skips or repeats a position, or that joins a
  // chain to other pins than the testbench drives and reads, is refused
  // rather than counted.
  function automatic void read_chain_map(string path);
    int file;
    string line;
    string fields [$];
    int chain;
    int listed_length [CHAINS];

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "chain map %s cannot be read", path);
    if (!$fgets(line, file) || without_line_end(line) != MAP_COLUMNS)
      $fatal(1, "chain map %s: the first line does not name the columns %s", path, MAP_COLUMNS);
    chain_length = '{default: 0};
    listed_length = '{default: -1};
    for (chain = 0; chain < CHAINS; chain++)
      chain_group[chain].delete();
    while ($fgets(line, file)) begin
      line = without_line_end(line);
      split_fields(line, fields);
      if (fields.size() != MAP_FIELDS || $sscanf(fields[0], "%d", chain) != 1 || chain < 0 || chain >= CHAINS)
        $fatal(1, "chain map line not understood: %s", line);
      if (fields[2] != $sformatf("scan_in[%0d]", chain) || fields[4] != $sformatf("scan_out[%0d]", chain))
        $fatal(1, "chain map: chain %0d runs from %s to %s", chain, fields[2], fields[4]);
      listed_length[chain] = fields[6].atoi();
      if (fields[8] == "lockup")
        continue;
      if (fields[8] != "flop")
        $fatal(1, "chain map line of kind %s: %s", fields[8], line);
      if (fields[7].atoi() != chain_length[chain] + 1)
        $fatal(1, "chain map: chain %0d position %s follows %0d", chain, fields[7], chain_length[chain]);
      chain_length[chain]++;
      chain_group[chain].push_back(fields[11].atoi());
    end
    $fclose(file);

    for (chain = 0; chain < CHAINS; chain++)
      if (chain_length[chain] == 0)
        $fatal(1, "chain map: chain %0d is empty", chain);
      else if (chain_length[chain] != listed_length[chain])
        $fatal(1, "chain map: chain %0d lists %0d flip-flops, but gives its length as %0d", chain,
               chain_length[chain], listed_length[chain]);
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
