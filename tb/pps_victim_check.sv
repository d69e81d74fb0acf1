// Victim order check
module pps_victim_check;
  import pps_bench_pkg::*;

  // Cycles from a credit at the pins to the first lookup that can take its slot
  // The count drops at the end of the second cycle after the pins, the slot is eligible in the third, and
  // the list built in that cycle is used in the fourth.
  localparam longint CREDIT_LAG = 4;

  typedef struct {
    longint unsigned cycle;
    int unsigned     slot;
    int unsigned     count;
  } credit_t;

  // References and credits since the last clear, with the recent credits by cycle
  // An invalidation clears the order before the last draws are credited, so their references are carried
  // and their credits are not counted.
  int unsigned     references [DIR_ENTRIES];
  int unsigned     credited [DIR_ENTRIES];
  int unsigned     carried [DIR_ENTRIES];
  credit_t         recent [$];

  // Number of the pair that last used each slot since the last clear, or -1
  longint          last_use [DIR_ENTRIES];
  longint          pairs = 0;

  // Earliest lookup cycle of the last pair
  longint          earliest = -1;

  // Takes judged against one reference, and against a window of lookup cycles
  int unsigned     judged = 0;
  int unsigned     judged_pairs = 0;
  int unsigned     windowed = 0;

  // New programs judged against the free slots, and those that broke the rule
  int unsigned     free_judged = 0;
  int unsigned     free_misses = 0;

  // Clears so far, and new programs of the pairs followed since the last one
  int unsigned     clears = 0;
  longint unsigned new_programs = 0;

  // Forget the order and the references, apart from those still held
  function automatic void clear(int unsigned held [128]);
    for (int slot = 0; slot < DIR_ENTRIES; slot++) begin
      references[slot] = 0;
      credited[slot] = 0;
      carried[slot] = held[slot];
      last_use[slot] = -1;
    end
    recent.delete();
    pairs = 0;
    earliest = -1;
    clears++;
    new_programs = 0;
  endfunction

  // Note the credits of one slot at the pins
  function automatic void credit(longint unsigned cycle, int unsigned slot, int unsigned count);
    int unsigned old;
    if (slot >= DIR_ENTRIES) begin
      return;
    end
    old = (count < carried[slot]) ? count : carried[slot];
    carried[slot] -= old;
    count -= old;
    if (count == 0) begin
      return;
    end
    credited[slot] += count;
    recent.push_back('{cycle: cycle, slot: slot, count: count});
  endfunction

  // List the slots that qualify for a lookup, least recently used first
  // A slot qualifies when its count, with every earlier pair and the credits before the late ones, is zero
  // and the pair does not hit it. A count below zero means that a draw of this pair or a later one was
  // credited, so the pair cannot have been looked up that late.
  function automatic bit qualifying(int unsigned late [DIR_ENTRIES], bit hit [DIR_ENTRIES], output int order [$]);
    order.delete();
    for (int slot = 0; slot < DIR_ENTRIES; slot++) begin
      if (credited[slot] - late[slot] > references[slot]) begin
        return 1'b0;
      end
      if (!hit[slot] && credited[slot] - late[slot] == references[slot]) begin
        int place;
        place = order.size();
        while (place > 0 && last_use[order[place - 1]] > last_use[slot]) begin
          place--;
        end
        order.insert(place, slot);
      end
    end
    return 1'b1;
  endfunction

  // Show a list of slots
  function automatic string slots_text(int slots [$], int unsigned count);
    string text;
    text = "";
    for (int index = 0; index < int'(count) && index < slots.size(); index++) begin
      text = {text, (index == 0) ? "" : " ", $sformatf("%0d", slots[index])};
    end
    return text;
  endfunction

  // Show a set of slots as runs
  function automatic string runs_text(bit member [DIR_ENTRIES]);
    string text;
    int    first;
    text = "";
    first = -1;
    for (int slot = 0; slot <= DIR_ENTRIES; slot++) begin
      if (slot < DIR_ENTRIES && member[slot]) begin
        if (first < 0) begin
          first = slot;
        end
      end else if (first >= 0) begin
        text = {text, (text == "") ? "" : ", "};
        if (slot - 1 == first) begin
          text = {text, $sformatf("%0d", first)};
        end else if (slot - 2 == first) begin
          text = {text, $sformatf("%0d, %0d", first, slot - 1)};
        end else begin
          text = {text, $sformatf("%0d to %0d", first, slot - 1)};
        end
        first = -1;
      end
    end
    return text;
  endfunction

  // Judge the new programs of one pair against the free slots
  // A free slot ranks older than any valid slot, so while one remains a new program takes a free slot, with
  // at most FREE_PASSED_MAX lower free slots passed over. The new programs take their slots in lookup order.
  function automatic void judge_free(string pair_name, longint lowest, longint highest, int taken [$]);
    bit free [DIR_ENTRIES];
    bit lower [DIR_ENTRIES];
    int left;
    int passed;

    for (int slot = 0; slot < DIR_ENTRIES; slot++) begin
      free[slot] = (last_use[slot] < 0);
    end
    foreach (taken[index]) begin
      if (taken[index] >= DIR_ENTRIES) begin
        continue;
      end

      // Count the free slots left, and those below the slot taken
      left = 0;
      passed = 0;
      for (int slot = 0; slot < DIR_ENTRIES; slot++) begin
        lower[slot] = free[slot] && slot < taken[index];
        left += free[slot];
        passed += lower[slot];
      end
      free_judged++;

      if (!free[taken[index]] && left != 0) begin
        free_misses++;
        fail($sformatf("free slots: %s, looked up in cycle %0d to %0d, gave loaded slot %0d to a new program while free slots remained (%s)",
                       pair_name, lowest, highest, taken[index], runs_text(free)));
      end else if (passed > FREE_PASSED_MAX) begin
        free_misses++;
        fail($sformatf("free slots: %s, looked up in cycle %0d to %0d, gave free slot %0d to a new program over more than %0d lower free slots (%s)",
                       pair_name, lowest, highest, taken[index], FREE_PASSED_MAX, runs_text(lower)));
      end
      free[taken[index]] = 1'b0;
    end
  endfunction

  // Judge the new programs of one pair
  function automatic void judge(string pair_name, longint lowest, longint highest, bit hit [DIR_ENTRIES],
                                int taken [$]);
    longint          lookups [$];
    int unsigned     late [DIR_ENTRIES];
    int              next;
    int              first [$];
    string           last_text;
    string           expected;
    bit              found;
    bit              same;
    bit              possible;
    bit              counted;
    int              shown;
    int              most;

    // Try every lookup cycle at which the qualifying slots can change
    lookups.push_back(lowest);
    foreach (recent[index]) begin
      longint lookup;
      lookup = longint'(recent[index].cycle) + CREDIT_LAG;
      if (lookup > lookups[$] && lookup <= highest) begin
        lookups.push_back(lookup);
      end
    end

    // Count the credits too late for the first of them
    for (int slot = 0; slot < DIR_ENTRIES; slot++) begin
      late[slot] = 0;
    end
    foreach (recent[index]) begin
      if (longint'(recent[index].cycle) + CREDIT_LAG > lowest) begin
        late[recent[index].slot] += recent[index].count;
      end
    end
    next = 0;

    found = 1'b0;
    same = 1'b1;
    possible = 1'b0;
    counted = 1'b0;
    shown = 0;
    most = 0;
    expected = "";
    last_text = "";
    foreach (lookups[index]) begin
      int    order [$];
      bit    match;
      string text;
      while (next < recent.size() && longint'(recent[next].cycle) + CREDIT_LAG <= lookups[index]) begin
        if (longint'(recent[next].cycle) + CREDIT_LAG > lowest) begin
          late[recent[next].slot] -= recent[next].count;
        end
        next++;
      end
      if (!qualifying(late, hit, order)) begin
        continue;
      end
      counted = 1'b1;
      most = (order.size() > most) ? order.size() : most;

      // Skip a cycle in which too few slots qualify, because the pair would have waited
      if (order.size() < taken.size()) begin
        continue;
      end
      match = 1'b1;
      for (int miss = 0; miss < taken.size() && match; miss++) begin
        match = (order[miss] == taken[miss]);
      end
      if (possible) begin
        for (int miss = 0; miss < taken.size(); miss++) begin
          same = same && (order[miss] == first[miss]);
        end
      end else begin
        first = order;
      end
      possible = 1'b1;
      found = found || match;

      // Note each new reference with the cycle from which it holds
      text = slots_text(order, taken.size());
      if (text != last_text) begin
        shown++;
        if (shown <= 4) begin
          expected = {expected, (shown == 1) ? "" : ", ", text, $sformatf(" from cycle %0d", lookups[index])};
        end
        last_text = text;
      end
    end
    if (shown > 4) begin
      expected = {expected, $sformatf(" and %0d more", shown - 4)};
    end

    if (!counted) begin
      fail($sformatf("victim check: %s has no lookup cycle from %0d to %0d before the credits of its own draws",
                     pair_name, lowest, highest));
    end else if (!possible) begin
      fail($sformatf("victim check: %s, looked up in cycle %0d to %0d, took slots %s while at most %0d slots qualified",
                     pair_name, lowest, highest, slots_text(taken, taken.size()), most));
    end else if (!found) begin
      fail($sformatf("victim check: %s, looked up in cycle %0d to %0d, took slots %s, not the least recently used qualifying slots %s",
                     pair_name, lowest, highest, slots_text(taken, taken.size()), expected));
    end
    if (!possible) begin
      return;
    end
    if (same) begin
      judged += taken.size();
      judged_pairs++;
    end else begin
      windowed += taken.size();
    end
  endfunction

  // Follow one pair in lookup order
  // The slots are given per handle position in lookup order, with the new programs marked. The beat,
  // offer and load cycles are -1 where unknown. Free slots are judged whenever the block runs, and the
  // order of use only while the references are exact.
  function automatic void follow(string pair_name, int positions, int slot [4], bit fresh [4], longint beat,
                                 longint offer, longint load, bit running, bit active);
    longint lowest;
    longint highest;
    bit     hit [DIR_ENTRIES];
    int     taken [$];

    // Bound the lookup cycle
    lowest = earliest + 1;
    if (beat >= 0 && beat + BEAT_TO_LOOKUP > lowest) begin
      lowest = beat + BEAT_TO_LOOKUP;
    end
    highest = offer - LOOKUP_TO_OFFER;
    if (load >= 0 && load - LOOKUP_TO_LOAD < highest) begin
      highest = load - LOOKUP_TO_LOAD;
    end
    earliest = lowest;

    // Split the positions into hits and new programs
    for (int other = 0; other < DIR_ENTRIES; other++) begin
      hit[other] = 1'b0;
    end
    for (int position = 0; position < positions; position++) begin
      if (fresh[position]) begin
        taken.push_back(slot[position]);
      end
    end
    new_programs += taken.size();
    for (int position = 0; position < positions; position++) begin
      if (slot[position] < DIR_ENTRIES) begin
        hit[slot[position]] = 1'b1;
      end
    end
    foreach (taken[index]) begin
      if (taken[index] < DIR_ENTRIES) begin
        hit[taken[index]] = 1'b0;
      end
    end

    if (running && taken.size() != 0) begin
      judge_free(pair_name, lowest, highest, taken);
    end
    if (LRU_VICTIM && active && taken.size() != 0) begin
      if (highest < lowest) begin
        fail($sformatf("victim check: %s was offered or loaded by cycle %0d, before its draw-list beat allows a lookup",
                       pair_name, highest));
      end else begin
        judge(pair_name, lowest, highest, hit, taken);
      end
    end

    // Record the uses and references
    for (int position = 0; position < positions; position++) begin
      if (slot[position] < DIR_ENTRIES) begin
        references[slot[position]]++;
        last_use[slot[position]] = pairs;
      end
    end
    pairs++;

    // Drop credits that every later lookup counts
    while (recent.size() != 0 && longint'(recent[0].cycle) + CREDIT_LAG <= earliest) begin
      void'(recent.pop_front());
    end
  endfunction

  // Report the counts, and fail a final run that judged nothing
  function automatic void report();
    $display("[bench] victim check: %0d new programs judged against the free slots, %0d broke the rule",
             free_judged, free_misses);
    if (!LRU_VICTIM) begin
      $display("[bench] victim check: base revision, new programs not judged by least recent use");
      return;
    end
    $display("[bench] victim check: %0d new programs of %0d pairs judged against one reference, %0d more against a window of lookup cycles",
             judged, judged_pairs, windowed);
    if (judged == 0) begin
      fail("victim check: no new program judged against one reference");
    end
  endfunction

endmodule
