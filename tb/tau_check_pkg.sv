package tau_check_pkg;

  import tau_model_pkg::*;

  // Times are counts of rising clk edges. An access is known only by the edge at which the
  // master raised reg_req and the edge at which it saw reg_ack, so every outcome that the
  // interface notes leave open between the two is accepted.
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // COUNTERS

  typedef struct {
    longint start;     // earliest edge at which the count can change
    longint sure;      // latest edge by which it has changed
    longint fewest;
    longint most;
  } increment_t;

  class counter_model;
    string        name;
    increment_t   increments [$];
    longint       clear_request;
    longint       clear_done;

    function new(string counter_name);
      name = counter_name;
      clear_request = 0;
      clear_done = 0;
    endfunction

    function void add(longint start, longint sure, longint fewest, longint most);
      increment_t item;
      if (most == 0)
        return;
      item.start = start;
      item.sure = sure;
      item.fewest = fewest;
      item.most = most;
      increments.push_back(item);
    endfunction

    // Increments stay listed, because reads made before the clear are judged later.
    function void clear(longint request, longint done);
      clear_request = request;
      clear_done = done;
    endfunction

    function void reset(longint at);
      increments.delete();
      clear_request = at;
      clear_done = at;
    endfunction

    function void bounds(longint read_request, longint read_done, longint cleared_request, longint cleared_done,
                         output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (increments[index]) begin
        if (increments[index].start > cleared_done && increments[index].sure < read_request)
          low += increments[index].fewest;
        if (increments[index].sure >= cleared_request && increments[index].start <= read_done)
          high += increments[index].most;
      end
    endfunction
  endclass

  // THRESHOLD WRITES

  typedef struct {
    int unsigned seed;
    int unsigned merge;
    longint      request;
    longint      done;
  } threshold_record_t;

  class threshold_history;
    threshold_record_t records [$];

    function int push(int unsigned seed, int unsigned merge, longint request, longint done);
      threshold_record_t item;
      item.seed = seed;
      item.merge = merge;
      item.request = request;
      item.done = done;
      records.push_back(item);
      return records.size() - 1;
    endfunction

    function void acknowledge(int index, longint done);
      records[index].done = done;
    endfunction

    // Record counts that an event may have loaded: every write done before it started
    // and at most every write requested by its last open edge.
    function void prefix_range(longint start, longint last_request, output int low, output int high);
      low = 0;
      high = 0;
      foreach (records[index]) begin
        if (records[index].done < start)
          low = index + 1;
        if (records[index].request <= last_request)
          high = index + 1;
      end
      if (high < low)
        high = low;
    endfunction
  endclass

  // LUT COMMITS

  typedef struct {
    int unsigned entry;
    lut_entry_t  value;
    longint      request;
    longint      done;
  } lut_record_t;

  class lut_history;
    lut_record_t records [$];

    function int push(int unsigned entry, lut_entry_t value, longint request, longint done);
      lut_record_t item;
      item.entry = entry;
      item.value = value;
      item.request = request;
      item.done = done;
      records.push_back(item);
      return records.size() - 1;
    endfunction

    function void acknowledge(int index, longint done);
      records[index].done = done;
    endfunction

    function void prefix_range(longint start, longint last_request, output int low, output int high);
      low = 0;
      high = 0;
      foreach (records[index]) begin
        if (records[index].done < start)
          low = index + 1;
        if (records[index].request <= last_request)
          high = index + 1;
      end
      if (high < low)
        high = low;
    endfunction

    // The contents after the first count commits; entries never written stay unknown
    function void contents_after(int count, output lut_entry_t contents [LUT_ENTRIES], output bit known [LUT_ENTRIES]);
      for (int entry = 0; entry < LUT_ENTRIES; entry++) begin
        contents[entry] = 'x;
        known[entry] = 0;
      end
      for (int index = 0; index < count; index++) begin
        contents[records[index].entry] = records[index].value;
        known[records[index].entry] = 1;
      end
    endfunction
  endclass

endpackage
