const
  BANKS : 2;
  ROWS : 4;
  QUEUE_DEPTH : 4;
  COMMIT_QUEUE_DEPTH : 2;
  RETURN_CREDITS : 2;

  -- design breaks, each set true by one expected-failure run of make model
  NO_COMMIT_BYPASS : false;
  CLEAR_KEEPS_COMMIT_WRITE : false;
  CLEAR_SPARES_MESSAGE_REGISTER : false;
  SHARED_WRITE_COUNT : false;
  SNAPSHOT_MISSES_BUFFER : false;
  READY_FROM_QUEUE_ONLY : false;
  NEW_WRITE_PASSES : false;
  TWO_WRITE_ENTRIES : false;

  WRITE_BUFFER_DEPTH : TWO_WRITE_ENTRIES ? 2 : 3;
  READ_BUFFER_DEPTH : 2;

  WRITER : 0;
  READER : 1;

type
  core_t : 0..1;
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;
  count_t : 0..ROWS;
  depth_t : 1..2;
  location_t : 0..1;
  data_t : 0..ROWS;
  in_flight_t : 0..QUEUE_DEPTH+2;
  remaining_t : 0..BANKS*(QUEUE_DEPTH+2);
  commit_slot_t : 0..COMMIT_QUEUE_DEPTH-1;
  commit_count_t : 0..COMMIT_QUEUE_DEPTH;
  message_kind_t : enum { COMMIT, RELEASE, CLEAR_SLOT, NO_OPERATION };
  writer_action_t : enum { IDLE, SEND_MESSAGE, SEND_CLEAR };

  request_t : record
    write : boolean;
    row : row_t;
    bank : bank_t;
    cleared : boolean;
  end;

  message_t : record
    valid : boolean;
    kind : message_kind_t;
    row : row_t;
  end;

  sample_t : record
    valid : boolean;
    row : row_t;
  end;

  -- remaining[b] counts the core's writes to bank b that the commit still waits for, and buffered its own row's writes still in the skid buffer
  commit_t : record
    row : row_t;
    void : boolean;
    remaining : array [bank_t] of remaining_t;
    buffered : 0..WRITE_BUFFER_DEPTH;
  end;

  -- write_pass is the registered write check of an entry, and write_waited marks an entry whose check failed,
  -- up to the first cycle of its registered pass, for the cover
  -- the read channel uses only its first READ_BUFFER_DEPTH entries
  request_buffer_t : record
    count : 0..WRITE_BUFFER_DEPTH;
    entry : array [0..WRITE_BUFFER_DEPTH-1] of request_t;
    write_pass : array [0..WRITE_BUFFER_DEPTH-1] of boolean;
    write_waited : array [0..WRITE_BUFFER_DEPTH-1] of boolean;
  end;

  bank_queue_t : record
    count : 0..QUEUE_DEPTH;
    entry : array [0..QUEUE_DEPTH-1] of request_t;
  end;

  broadcast_t : record
    valid : boolean;
    request : request_t;
  end;

  return_t : record
    valid : boolean;
    row : row_t;
    data : data_t;
    cleared : boolean;
  end;

  commit_done_t : record
    valid : boolean;
    row : row_t;
  end;

var
  depth : depth_t;
  clear_allowed : boolean;

  -- core programs
  write_row : count_t;
  write_bank : bank_t;
  commit_row : count_t;
  own_release_row : count_t;
  read_row : count_t;
  release_row : count_t;
  returned : array [row_t] of boolean;
  clear_sent : boolean;

  -- ports
  request_buffer : array [core_t] of request_buffer_t;
  offer : array [core_t] of message_t;
  message_register : array [core_t] of message_t;
  message_ready : array [core_t] of boolean;
  sample : array [core_t] of sample_t;

  -- row table and commit tracking
  committed : count_t;
  released : array [core_t] of count_t;
  in_flight : array [bank_t] of in_flight_t;
  commit_queue : record
    count : commit_count_t;
    entry : array [commit_slot_t] of commit_t;
  end;
  commit_done : commit_done_t;

  -- broadcast, banks and returns
  broadcast : array [core_t] of broadcast_t;
  queue_credit : array [core_t] of array [bank_t] of 0..QUEUE_DEPTH;
  return_credit : array [bank_t] of 0..RETURN_CREDITS;
  bank_queue : array [bank_t] of array [core_t] of bank_queue_t;
  last_served : array [bank_t] of core_t;
  write_done : array [bank_t] of boolean;
  return_register : array [bank_t] of return_t;
  memory : array [location_t] of array [bank_t] of data_t;
  written : array [row_t] of 0..BANKS;

  -- counts as the specification defines them, for the checks
  reference_committed : count_t;
  reference_released : array [core_t] of count_t;
  cleared : boolean;

function location(r : row_t) : location_t;
begin
  return r % depth;
end;

function committed_view() : count_t;
begin
  if commit_done.valid & !NO_COMMIT_BYPASS then
    return commit_done.row + 1;
  endif;
  return committed;
end;

function read_passes(request : request_t; count : count_t) : boolean;
begin
  return request.cleared | count > request.row;
end;

function write_passes(request : request_t; counts : array [core_t] of count_t) : boolean;
begin
  return request.row < depth | forall k : core_t do counts[k] + depth > request.row endforall;
end;

function total_in_flight() : remaining_t;
var
  total : remaining_t;
begin
  total := 0;
  for b : bank_t do
    total := total + in_flight[b];
  endfor;
  return total;
end;

function buffered_writes(r : row_t) : 0..WRITE_BUFFER_DEPTH;
var
  n : 0..WRITE_BUFFER_DEPTH;
begin
  n := 0;
  for i : 0..WRITE_BUFFER_DEPTH-1 do
    if i < request_buffer[WRITER].count then
      if request_buffer[WRITER].entry[i].row = r then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function commit_written(entry : commit_t) : boolean;
begin
  return entry.buffered = 0 & forall b : bank_t do entry.remaining[b] = 0 endforall;
end;

procedure pop_request(k : core_t);
var
  i : 0..WRITE_BUFFER_DEPTH;
begin
  i := 1;
  while i < request_buffer[k].count do
    request_buffer[k].entry[i-1] := request_buffer[k].entry[i];
    if request_buffer[k].entry[i].write then
      request_buffer[k].write_pass[i-1] := request_buffer[k].write_pass[i];
      request_buffer[k].write_waited[i-1] := request_buffer[k].write_waited[i];
    else
      undefine request_buffer[k].write_pass[i-1];
      undefine request_buffer[k].write_waited[i-1];
    endif;
    i := i + 1;
  endwhile;
  request_buffer[k].count := request_buffer[k].count - 1;
  undefine request_buffer[k].entry[request_buffer[k].count];
  undefine request_buffer[k].write_pass[request_buffer[k].count];
  undefine request_buffer[k].write_waited[request_buffer[k].count];
end;

procedure remove_commit(i : commit_slot_t);
var
  j : commit_count_t;
begin
  j := i + 1;
  while j < commit_queue.count do
    commit_queue.entry[j-1] := commit_queue.entry[j];
    j := j + 1;
  endwhile;
  commit_queue.count := commit_queue.count - 1;
  undefine commit_queue.entry[commit_queue.count];
end;

procedure pop_bank(b : bank_t; k : core_t);
var
  i : 0..QUEUE_DEPTH;
begin
  i := 1;
  while i < bank_queue[b][k].count do
    bank_queue[b][k].entry[i-1] := bank_queue[b][k].entry[i];
    i := i + 1;
  endwhile;
  bank_queue[b][k].count := bank_queue[b][k].count - 1;
  undefine bank_queue[b][k].entry[bank_queue[b][k].count];
end;

procedure push_request(k : core_t; write : boolean; r : row_t; b : bank_t);
var
  n : 0..WRITE_BUFFER_DEPTH;
begin
  n := request_buffer[k].count;
  request_buffer[k].entry[n].write := write;
  request_buffer[k].entry[n].row := r;
  request_buffer[k].entry[n].bank := b;
  request_buffer[k].entry[n].cleared := false;
  if write then
    request_buffer[k].write_pass[n] := NEW_WRITE_PASSES;
    request_buffer[k].write_waited[n] := false;
  endif;
  request_buffer[k].count := n + 1;
end;

procedure apply_release(k : core_t; r : row_t);
begin
  if released[k] < r + 1 then
    released[k] := r + 1;
  endif;
  if reference_released[k] < r + 1 then
    reference_released[k] := r + 1;
  endif;
end;

procedure handle_message(k : core_t);
var
  n : commit_count_t;
  r : row_t;
begin
  r := message_register[k].row;
  switch message_register[k].kind
  case COMMIT:
    assert commit_queue.count < COMMIT_QUEUE_DEPTH "commit accepted only with room in the queue";
    n := commit_queue.count;
    commit_queue.entry[n].row := r;
    commit_queue.entry[n].void := false;
    if SHARED_WRITE_COUNT then
      commit_queue.entry[n].remaining[0] := total_in_flight();
      for b : bank_t do
        if b != 0 then
          commit_queue.entry[n].remaining[b] := 0;
        endif;
      endfor;
    else
      for b : bank_t do
        commit_queue.entry[n].remaining[b] := in_flight[b];
      endfor;
    endif;
    if SNAPSHOT_MISSES_BUFFER then
      commit_queue.entry[n].buffered := 0;
    else
      commit_queue.entry[n].buffered := buffered_writes(r);
    endif;
    commit_queue.count := n + 1;
  case RELEASE:
    apply_release(k, r);
  case CLEAR_SLOT:
  case NO_OPERATION:
  endswitch;
  message_register[k].valid := false;
  undefine message_register[k].kind;
  undefine message_register[k].row;
end;

function all_drained() : boolean;
begin
  return commit_queue.count = 0 & !commit_done.valid
       & forall k : core_t do
           request_buffer[k].count = 0 & !offer[k].valid & !message_register[k].valid
           & !sample[k].valid & !broadcast[k].valid
         endforall
       & forall b : bank_t do
           !write_done[b] & !return_register[b].valid
           & forall k : core_t do bank_queue[b][k].count = 0 endforall
         endforall;
end;

function programs_done() : boolean;
begin
  return clear_sent
       | (write_row = ROWS & commit_row = ROWS & own_release_row = ROWS
          & read_row = ROWS & release_row = ROWS);
end;

ruleset d : depth_t; with_clear : boolean do
  startstate "reset"
  begin
    depth := d;
    clear_allowed := with_clear;
    write_row := 0;
    write_bank := 0;
    commit_row := 0;
    own_release_row := 0;
    read_row := 0;
    release_row := 0;
    for r : row_t do
      returned[r] := false;
      written[r] := 0;
    endfor;
    clear_sent := false;
    for k : core_t do
      request_buffer[k].count := 0;
      undefine request_buffer[k].entry;
      undefine request_buffer[k].write_pass;
      undefine request_buffer[k].write_waited;
      offer[k].valid := false;
      undefine offer[k].kind;
      undefine offer[k].row;
      message_register[k].valid := false;
      undefine message_register[k].kind;
      undefine message_register[k].row;
      message_ready[k] := true;
      sample[k].valid := false;
      undefine sample[k].row;
      broadcast[k].valid := false;
      undefine broadcast[k].request;
      released[k] := 0;
      reference_released[k] := 0;
    endfor;
    committed := 0;
    commit_queue.count := 0;
    undefine commit_queue.entry;
    commit_done.valid := false;
    undefine commit_done.row;
    for b : bank_t do
      in_flight[b] := 0;
      return_credit[b] := RETURN_CREDITS;
      last_served[b] := 0;
      write_done[b] := false;
      return_register[b].valid := false;
      undefine return_register[b].row;
      undefine return_register[b].data;
      undefine return_register[b].cleared;
      for k : core_t do
        queue_credit[k][b] := QUEUE_DEPTH;
        bank_queue[b][k].count := 0;
        undefine bank_queue[b][k].entry;
      endfor;
      for l : location_t do
        memory[l][b] := ROWS;
      endfor;
    endfor;
    reference_committed := 0;
    cleared := false;
  end;
endruleset;

-- one rule firing is one clock cycle; the parameters are the cores' offers and the bank taken by other traffic (BANKS for none)
ruleset writer_writes : boolean; writer_action : writer_action_t; reader_offers : boolean; busy : 0..BANKS do
  rule "cycle"
    true
  ==>
  var
    view : count_t;
    head : request_t;
    pass : boolean;
    issue : array [core_t] of boolean;
    clearing : boolean;
    completing : boolean;
    complete_row : row_t;
    table_write : boolean;
    table_row : row_t;
    served : array [bank_t] of boolean;
    serve_core : array [bank_t] of core_t;
    serve_request : array [bank_t] of request_t;
    i : commit_count_t;
    chosen : message_t;
    accepted_commit : boolean;
    stopped : boolean;
    write_ready : boolean;
    read_ready : boolean;
    checked : array [0..WRITE_BUFFER_DEPTH-1] of boolean;
  begin
    view := committed_view();

    -- ready registers, high while the buffer has a free entry at the start of the cycle
    write_ready := request_buffer[WRITER].count < WRITE_BUFFER_DEPTH;
    read_ready := request_buffer[READER].count < READ_BUFFER_DEPTH;

    -- write entries that hold a registered check
    for i : 0..WRITE_BUFFER_DEPTH-1 do
      checked[i] := false;
      if i < request_buffer[WRITER].count then
        checked[i] := request_buffer[WRITER].write_pass[i] | request_buffer[WRITER].write_waited[i];
      endif;
    endfor;

    -- stall check of the channel heads
    for k : core_t do
      issue[k] := false;
      if request_buffer[k].count > 0 then
        head := request_buffer[k].entry[0];
        if head.write then
          issue[k] := request_buffer[k].write_pass[0] & queue_credit[k][head.bank] > 0;
          if issue[k] then
            assert write_passes(head, released) "a write is sent only while its check still passes";
          endif;
        else
          assert read_passes(head, view) = read_passes(head, reference_committed)
            "read check sees every commit completed in the cycle before";
          issue[k] := read_passes(head, view) & queue_credit[k][head.bank] > 0
                    & return_credit[head.bank] > 0;
        endif;
      endif;
    endfor;

    -- write check of every skid buffer entry, registered for the next cycle
    for k : core_t do
      for i : 0..WRITE_BUFFER_DEPTH-1 do
        if i < request_buffer[k].count then
          if request_buffer[k].entry[i].write then
            pass := write_passes(request_buffer[k].entry[i], released);
            assert pass = write_passes(request_buffer[k].entry[i], reference_released)
              "write check agrees with the released counts";
            request_buffer[k].write_waited[i] := !pass
              | (request_buffer[k].write_waited[i] & !request_buffer[k].write_pass[i]);
            request_buffer[k].write_pass[i] := pass;
          endif;
        endif;
      endfor;
    endfor;

    clearing := message_register[WRITER].valid & message_register[WRITER].kind = CLEAR_SLOT;

    -- commit completion, in any order, against the bypassed count
    completing := false;
    i := 0;
    while i < commit_queue.count do
      if commit_queue.entry[i].void then
        remove_commit(i);
      elsif view > commit_queue.entry[i].row
            | (view = commit_queue.entry[i].row & commit_written(commit_queue.entry[i])) then
        if view = commit_queue.entry[i].row & !clearing then
          assert !completing "one commit with effect in a cycle";
          completing := true;
          complete_row := commit_queue.entry[i].row;
        endif;
        remove_commit(i);
      else
        i := i + 1;
      endif;
    endwhile;

    -- bank arbitration from the queues as they stand
    for b : bank_t do
      served[b] := false;
      if busy != b then
        for step : 1..2 do
          if !served[b] & bank_queue[b][(last_served[b] + step) % 2].count > 0 then
            served[b] := true;
            serve_core[b] := (last_served[b] + step) % 2;
          endif;
        endfor;
      endif;
      if served[b] then
        serve_request[b] := bank_queue[b][serve_core[b]].entry[0];
      endif;
    endfor;

    -- returns reach the reader
    for b : bank_t do
      if return_register[b].valid then
        assert return_register[b].cleared | return_register[b].data = return_register[b].row
          "read returns the data of its row";
        if !return_register[b].cleared then
          returned[return_register[b].row] := true;
        endif;
        return_credit[b] := return_credit[b] + 1;
        return_register[b].valid := false;
        undefine return_register[b].row;
        undefine return_register[b].data;
        undefine return_register[b].cleared;
      endif;
    endfor;

    -- write acknowledges reach the counts and every queued commit
    for b : bank_t do
      if write_done[b] then
        in_flight[b] := in_flight[b] - 1;
        for j : commit_slot_t do
          if j < commit_queue.count then
            if SHARED_WRITE_COUNT then
              if commit_queue.entry[j].remaining[0] > 0 then
                commit_queue.entry[j].remaining[0] := commit_queue.entry[j].remaining[0] - 1;
              endif;
            elsif commit_queue.entry[j].remaining[b] > 0 then
              commit_queue.entry[j].remaining[b] := commit_queue.entry[j].remaining[b] - 1;
            endif;
          endif;
        endfor;
        write_done[b] := false;
      endif;
    endfor;

    -- banks access their SRAMs
    for b : bank_t do
      if served[b] then
        pop_bank(b, serve_core[b]);
        last_served[b] := serve_core[b];
        queue_credit[serve_core[b]][b] := queue_credit[serve_core[b]][b] + 1;
        if serve_request[b].write then
          memory[location(serve_request[b].row)][b] := serve_request[b].row;
          if written[serve_request[b].row] < BANKS then
            written[serve_request[b].row] := written[serve_request[b].row] + 1;
          endif;
          write_done[b] := true;
        else
          return_register[b].valid := true;
          return_register[b].row := serve_request[b].row;
          return_register[b].data := memory[location(serve_request[b].row)][b];
          return_register[b].cleared := serve_request[b].cleared;
        endif;
      endif;
    endfor;

    -- broadcast registers enter the bank queues
    for k : core_t do
      if broadcast[k].valid then
        bank_queue[broadcast[k].request.bank][k].entry[bank_queue[broadcast[k].request.bank][k].count] := broadcast[k].request;
        bank_queue[broadcast[k].request.bank][k].count := bank_queue[broadcast[k].request.bank][k].count + 1;
        broadcast[k].valid := false;
        undefine broadcast[k].request;
      endif;
    endfor;

    -- issue into the broadcast registers; a commit's own write that leaves the skid buffer now waits at its bank behind the core's earlier writes there
    for k : core_t do
      if issue[k] then
        head := request_buffer[k].entry[0];
        broadcast[k].valid := true;
        broadcast[k].request := head;
        queue_credit[k][head.bank] := queue_credit[k][head.bank] - 1;
        if head.write then
          in_flight[head.bank] := in_flight[head.bank] + 1;
          for j : commit_slot_t do
            if j < commit_queue.count then
              if !commit_queue.entry[j].void & commit_queue.entry[j].row = head.row
                 & commit_queue.entry[j].buffered > 0 then
                commit_queue.entry[j].buffered := commit_queue.entry[j].buffered - 1;
                if SHARED_WRITE_COUNT then
                  commit_queue.entry[j].remaining[0] := total_in_flight();
                else
                  commit_queue.entry[j].remaining[head.bank] := in_flight[head.bank];
                endif;
              endif;
            endif;
          endfor;
        else
          return_credit[head.bank] := return_credit[head.bank] - 1;
        endif;
        pop_request(k);
      endif;
    endfor;

    -- row table write from the commit register, which a clear in the same cycle must cancel
    table_write := commit_done.valid & (!clearing | CLEAR_KEEPS_COMMIT_WRITE);
    if commit_done.valid then
      table_row := commit_done.row;
    endif;
    if table_write & !clearing then
      committed := table_row + 1;
    endif;
    commit_done.valid := completing;
    if completing then
      assert written[complete_row] = BANKS "a row counts as committed only once written";
      commit_done.row := complete_row;
      reference_committed := complete_row + 1;
    else
      undefine commit_done.row;
    endif;

    -- waiting releases sampled in the cycle before
    for k : core_t do
      if sample[k].valid then
        apply_release(k, sample[k].row);
        sample[k].valid := false;
        undefine sample[k].row;
      endif;
    endfor;

    -- message registers, emptied in every cycle
    for k : core_t do
      if message_register[k].valid & !(CLEAR_SPARES_MESSAGE_REGISTER & clearing & k != WRITER) then
        handle_message(k);
      endif;
    endfor;

    -- clear of the slot
    if clearing then
      committed := 0;
      reference_committed := 0;
      for k : core_t do
        released[k] := 0;
        reference_released[k] := 0;
      endfor;
      for j : commit_slot_t do
        if j < commit_queue.count then
          commit_queue.entry[j].void := true;
        endif;
      endfor;

      -- dropped writes leave the skid buffer at once, and waiting reads pass their check
      while request_buffer[WRITER].count > 0 do
        pop_request(WRITER);
      endwhile;
      for j : 0..READ_BUFFER_DEPTH-1 do
        if j < request_buffer[READER].count then
          request_buffer[READER].entry[j].cleared := true;
        endif;
      endfor;
      cleared := true;
      if table_write then
        committed := table_row + 1;
      endif;
    endif;

    -- messages that the clear spared
    for k : core_t do
      if message_register[k].valid then
        handle_message(k);
      endif;
    endfor;

    -- transfers on the core ports, with ready from the registers at the start of the cycle; the writer sends a
    -- commit first while its ready is high and a release first while it is low
    stopped := clear_sent;
    accepted_commit := false;
    if writer_action != IDLE & !stopped then
      if offer[WRITER].valid then
        chosen := offer[WRITER];
      elsif writer_action = SEND_CLEAR then
        chosen.valid := clear_allowed & message_ready[WRITER] & !offer[READER].valid;
        if chosen.valid then
          chosen.kind := CLEAR_SLOT;
          chosen.row := 0;
          clear_sent := true;
        endif;
      elsif commit_row < write_row & (message_ready[WRITER] | own_release_row = commit_row) then
        chosen.valid := true;
        chosen.kind := COMMIT;
        chosen.row := commit_row;
        commit_row := commit_row + 1;
      elsif own_release_row < commit_row then
        chosen.valid := true;
        chosen.kind := RELEASE;
        chosen.row := own_release_row;
        own_release_row := own_release_row + 1;
      else
        chosen.valid := false;
      endif;
    elsif offer[WRITER].valid then
      chosen := offer[WRITER];
    else
      chosen.valid := false;
    endif;
    if chosen.valid then
      if message_ready[WRITER] then
        message_register[WRITER] := chosen;
        accepted_commit := chosen.kind = COMMIT;
        offer[WRITER].valid := false;
        undefine offer[WRITER].kind;
        undefine offer[WRITER].row;
      else
        offer[WRITER] := chosen;
        if chosen.kind = RELEASE then
          sample[WRITER].valid := true;
          sample[WRITER].row := chosen.row;
        endif;
      endif;
    endif;

    -- the core commits row r before it writes row r + depth
    if writer_writes & !stopped & write_row < ROWS & commit_row + depth > write_row
       & write_ready then
      push_request(WRITER, true, write_row, write_bank);
      if write_bank = BANKS-1 then
        write_bank := 0;
        write_row := write_row + 1;
      else
        write_bank := write_bank + 1;
      endif;
    endif;

    if reader_offers & !stopped then
      if release_row < ROWS & returned[release_row] then
        message_register[READER].valid := true;
        message_register[READER].kind := RELEASE;
        message_register[READER].row := release_row;
        returned[release_row] := false;
        release_row := release_row + 1;
      elsif read_row < ROWS & read_ready then
        push_request(READER, false, read_row, read_row % BANKS);
        read_row := read_row + 1;
      endif;
    endif;

    -- Ready falls for the next cycle only on a full write buffer, and its head must then have held a registered
    -- check at the start of this cycle, which puts it past its earliest send. A core whose writes go in the second
    -- cycle after their transfer then transfers one write a cycle.
    if request_buffer[WRITER].count = WRITE_BUFFER_DEPTH then
      if issue[WRITER] then
        assert checked[1] "write ready falls only behind a write past its earliest send";
      else
        assert checked[0] "write ready falls only behind a write past its earliest send";
      endif;
    endif;

    -- ready counts the commit accepted in this cycle, which enters the queue in the next
    if READY_FROM_QUEUE_ONLY then
      message_ready[WRITER] := commit_queue.count < COMMIT_QUEUE_DEPTH;
    elsif accepted_commit then
      message_ready[WRITER] := commit_queue.count + 1 < COMMIT_QUEUE_DEPTH;
    else
      message_ready[WRITER] := commit_queue.count < COMMIT_QUEUE_DEPTH;
    endif;
  end;
endruleset;

-- properties

invariant "one row per ring location in flight"
  forall b : bank_t do
    forall i : 0..QUEUE_DEPTH-1 do
      forall j : 0..QUEUE_DEPTH-1 do
        (i < bank_queue[b][WRITER].count & j < bank_queue[b][WRITER].count
         & location(bank_queue[b][WRITER].entry[i].row) = location(bank_queue[b][WRITER].entry[j].row))
        -> bank_queue[b][WRITER].entry[i].row = bank_queue[b][WRITER].entry[j].row
      endforall
    endforall
  endforall;

invariant "committed rows are written in order"
  cleared | forall r : row_t do r < committed -> written[r] = BANKS endforall;

invariant "a clear leaves every count at zero"
  cleared -> (committed = 0 & !commit_done.valid & forall k : core_t do released[k] = 0 endforall);

invariant "every row committed and released at the end"
  (all_drained() & !clear_sent & programs_done())
  -> (committed = ROWS & forall k : core_t do released[k] = ROWS endforall);

cover "read waits at the head for a commit"
  request_buffer[READER].count > 0 & !request_buffer[READER].entry[0].cleared
  & committed_view() <= request_buffer[READER].entry[0].row;

cover "read passes in the cycle after its commit completed"
  commit_done.valid & request_buffer[READER].count > 0
  & request_buffer[READER].entry[0].row = commit_done.row;

cover "write waits at the head for a release"
  request_buffer[WRITER].count > 0 & !write_passes(request_buffer[WRITER].entry[0], released);

cover "write is sent in the second cycle after the release it waited for"
  request_buffer[WRITER].count > 0 & request_buffer[WRITER].write_waited[0]
  & request_buffer[WRITER].write_pass[0]
  & queue_credit[WRITER][request_buffer[WRITER].entry[0].bank] > 0;

cover "write channel full behind a waiting write"
  request_buffer[WRITER].count = WRITE_BUFFER_DEPTH & request_buffer[WRITER].write_waited[0];

cover "commit waits for its own write in the skid buffer"
  commit_queue.count > 0 & !commit_queue.entry[0].void & commit_queue.entry[0].buffered > 0;

cover "a waiting release is applied while ready is low"
  sample[WRITER].valid & !message_ready[WRITER];

cover "clear meets a queued commit"
  message_register[WRITER].valid & message_register[WRITER].kind = CLEAR_SLOT
  & commit_queue.count > 0;

liveness "all work drains"
  programs_done() & all_drained();
