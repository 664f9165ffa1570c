package d2d_ref_stream_pkg;

  import d2d_ref_pkg::*;

  // ordered flits of one source towards one receiver: each must arrive once, in order;
  // entries of an older session may be skipped (lost) once a newer one arrives
  class d2d_ref_stream;
    string name;
    flit_t mask = '0;
    flit_t entries[$];
    int sessions[$];
    int session = 0;
    int arrived = 0;
    int lost = 0;

    function new(string name, flit_t mask);
      this.name = name;
      this.mask = mask;
    endfunction

    function void push(flit_t flit);
      entries.push_back(flit & mask);
      sessions.push_back(session);
    endfunction

    function void new_session();
      session++;
    endfunction

    // empty string when the flit keeps the rule, else what is wrong
    function string arrive(flit_t flit);
      flit_t image = flit & mask;
      int match = -1;
      foreach (entries[i]) begin
        if (entries[i] == image) begin
          match = i;
          break;
        end
      end
      if (match < 0)
        return $sformatf("%s: flit %h was never sent or arrived twice", name, flit[63:0]);
      for (int i = 0; i < match; i++)
        if (sessions[i] >= sessions[match])
          return $sformatf("%s: flit %h arrived before %0d flits sent ahead of it", name,
                           flit[63:0], match - i);
      lost += match;
      for (int i = 0; i <= match; i++) begin
        void'(entries.pop_front());
        void'(sessions.pop_front());
      end
      arrived++;
      return "";
    endfunction

    // entries of older sessions can no longer arrive
    function int drop_old_sessions();
      int count = 0;
      while (sessions.size() > 0 && sessions[0] < session) begin
        void'(entries.pop_front());
        void'(sessions.pop_front());
        count++;
      end
      lost += count;
      return count;
    endfunction

    function int pending();
      return entries.size();
    endfunction

  endclass

endpackage
