-- ============================================================================
-- messages.m : demand and patrol traffic on one eDRAM word
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  QUEUE_DEPTH      : 2;      -- demand queue entries
  READ_LATENCY     : 2;      -- read command to bank_rd_valid
  RESPONSE_DELAY   : 2;      -- bank_rd_valid to llc_rsp_valid
  PATROL_PROMOTE   : 16;     -- wait that lifts a patrol command above demand
  TAG_COUNT        : 8;      -- request ages told apart by the checker
  WRITEBACK_CANCEL : true;   -- demand write to the held word cancels

  -- ingress, queue, bank read and response registers
  PLACES           : QUEUE_DEPTH + READ_LATENCY + RESPONSE_DELAY;

-- ============================================================================
-- Types
-- ============================================================================

type
  value_t   : enum { D0, D1, C0, C1, UE };
  age_t     : 0..TAG_COUNT-1;
  pending_t : 0..PLACES + 1;
  place_t   : 0..PLACES;
  count_t   : 0..QUEUE_DEPTH;
  slot_t    : 1..QUEUE_DEPTH;
  wait_t    : 0..PATROL_PROMOTE;
  llc_op_t  : enum { LLC_IDLE, LLC_READ, LLC_WRITE_D0, LLC_WRITE_D1 };
  grant_t   : enum { GRANT_NONE, GRANT_REFRESH, GRANT_DEMAND, GRANT_PATROL };
  owner_t   : enum { OWNER_DEMAND, OWNER_PATROL };
  result_t  : enum { RESULT_NONE, RESULT_WRITEBACK, RESULT_DONE };

  -- scheduler view of the patrol word
  hold_t    : enum { HOLD_FREE,
                     HOLD_READ,
                     HOLD_FLIGHT,
                     HOLD_CANCELLED,
                     HOLD_WRITEBACK };

  stage_t   : enum { PATROL_IDLE, PATROL_WAIT,
                     PATROL_P0, PATROL_P1, PATROL_P2, PATROL_P3 };

  request_t : record
                valid  : boolean;
                write  : boolean;
                data   : value_t;
                age    : age_t;
                expect : value_t;
              end;

  read_t    : record
                valid  : boolean;
                owner  : owner_t;
                age    : age_t;
                expect : value_t;
                data   : value_t;
              end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- LLC
  llc_written  : value_t;
  llc_pending  : pending_t;

  -- demand path
  ingress      : request_t;
  queue        : array [slot_t] of request_t;
  queue_count  : count_t;

  -- scheduler
  hold         : hold_t;
  patrol_wait  : wait_t;
  writeback    : value_t;

  -- bank and port
  bank         : value_t;
  bank_read    : array [1..READ_LATENCY] of read_t;
  response     : array [1..RESPONSE_DELAY] of read_t;

  -- patrol
  patrol_stage : stage_t;
  patrol_data  : value_t;

  -- checker
  newest       : value_t;
  demand_hit   : boolean;

-- ============================================================================
-- Data values
-- ============================================================================

function corrupted(value : value_t) : value_t;
begin
  switch value
  case D0: return C0;
  case D1: return C1;
  else     return value;
  endswitch;
end;

function corrected(value : value_t) : value_t;
begin
  switch value
  case C0: return D0;
  case C1: return D1;
  else     return value;
  endswitch;
end;

function derived_from(value : value_t; written : value_t) : boolean;
begin
  return value = written | value = corrupted(written) | value = UE;
end;

-- ============================================================================
-- Request order
-- ============================================================================

-- Every request in flight carries its age, the number of younger requests
-- in flight. Ages are renumbered after each cycle so that states differ
-- only in the order of their requests.

function oldest_waiting(age : age_t) : boolean;
begin
  if ingress.valid & ingress.age > age then
    return false;
  end;
  for i := 1 to QUEUE_DEPTH do
    if queue[i].valid & queue[i].age > age then
      return false;
    end;
  end;
  return true;
end;

function oldest_outstanding(age : age_t) : boolean;
begin
  if !oldest_waiting(age) then
    return false;
  end;
  for i := 1 to READ_LATENCY do
    if bank_read[i].valid & bank_read[i].owner = OWNER_DEMAND &
       bank_read[i].age > age then
      return false;
    end;
  end;
  for i := 1 to RESPONSE_DELAY do
    if response[i].valid & response[i].age > age then
      return false;
    end;
  end;
  return true;
end;

procedure renumber_ages(step : 0..1);
var
  present : array [place_t] of boolean;
  old     : array [place_t] of age_t;
  younger : 0..PLACES + 1;
begin
  present[0] := ingress.valid;
  if present[0] then old[0] := ingress.age; end;
  for i := 1 to QUEUE_DEPTH do
    present[i] := queue[i].valid;
    if present[i] then old[i] := queue[i].age; end;
  end;
  for i := 1 to READ_LATENCY do
    present[QUEUE_DEPTH + i] := bank_read[i].valid &
                                bank_read[i].owner = OWNER_DEMAND;
    if present[QUEUE_DEPTH + i] then
      old[QUEUE_DEPTH + i] := bank_read[i].age;
    end;
  end;
  for i := 1 to RESPONSE_DELAY do
    present[QUEUE_DEPTH + READ_LATENCY + i] := response[i].valid;
    if present[QUEUE_DEPTH + READ_LATENCY + i] then
      old[QUEUE_DEPTH + READ_LATENCY + i] := response[i].age;
    end;
  end;

  for p : place_t do
    if present[p] then
      younger := step;
      for q : place_t do
        if present[q] & q != p then
          if old[q] < old[p] then
            younger := younger + 1;
          end;
        end;
      end;
      if younger >= TAG_COUNT then
        error "more requests in flight than tags";
      end;
      if p = 0 then
        ingress.age := younger;
      elsif p <= QUEUE_DEPTH then
        queue[p].age := younger;
      elsif p <= QUEUE_DEPTH + READ_LATENCY then
        bank_read[p - QUEUE_DEPTH].age := younger;
      else
        response[p - QUEUE_DEPTH - READ_LATENCY].age := younger;
      end;
    end;
  end;
end;

-- ============================================================================
-- Procedures
-- ============================================================================

procedure clear_request(var request : request_t);
begin
  request.valid := false;
  undefine request.write;
  undefine request.data;
  undefine request.age;
  undefine request.expect;
end;

procedure clear_read(var read : read_t);
begin
  read.valid := false;
  undefine read.owner;
  undefine read.age;
  undefine read.expect;
  undefine read.data;
end;

procedure release_word();
begin
  hold := HOLD_FREE;
  undefine patrol_wait;
  undefine writeback;
  undefine demand_hit;
end;

function ready() : boolean;
begin
  return queue_count + (ingress.valid ? 1 : 0) < QUEUE_DEPTH;
end;

function quiescent() : boolean;
begin
  return llc_pending = 0 & !ingress.valid & queue_count = 0 &
         hold = HOLD_FREE & patrol_stage = PATROL_IDLE &
         (forall i : 1..READ_LATENCY do !bank_read[i].valid end) &
         (forall i : 1..RESPONSE_DELAY do !response[i].valid end);
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  llc_written := D0;
  llc_pending := 0;
  clear_request(ingress);
  for i := 1 to QUEUE_DEPTH do
    clear_request(queue[i]);
  end;
  queue_count := 0;
  release_word();
  bank := D0;
  for i := 1 to READ_LATENCY do
    clear_read(bank_read[i]);
  end;
  for i := 1 to RESPONSE_DELAY do
    clear_read(response[i]);
  end;
  patrol_stage := PATROL_IDLE;
  undefine patrol_data;
  newest := D0;
end;

-- ============================================================================
-- Retention errors
-- ============================================================================

rule "correctable error"
  bank = D0 | bank = D1
==>
begin
  bank := corrupted(bank);
end;

rule "uncorrectable error"
  bank != UE
==>
begin
  bank := UE;
end;

-- ============================================================================
-- Clock cycle
-- ============================================================================

ruleset llc_op : llc_op_t; refresh : boolean; patrol_start : boolean do
rule "cycle"
  (llc_op = LLC_IDLE | ready()) &
  (!patrol_start | (patrol_stage = PATROL_IDLE & hold = HOLD_FREE))
==>
var
  grant     : grant_t;
  demand    : request_t;
  issued    : read_t;
  arrived   : read_t;
  delivered : read_t;
  result    : result_t;
  result_data : value_t;
  waited    : boolean;
begin
  -- arbitration
  waited := hold = HOLD_READ | hold = HOLD_WRITEBACK;
  if refresh then
    grant := GRANT_REFRESH;
  elsif waited & patrol_wait = PATROL_PROMOTE then
    grant := GRANT_PATROL;
  elsif ingress.valid | queue_count > 0 then
    grant := GRANT_DEMAND;
  elsif waited then
    grant := GRANT_PATROL;
  else
    grant := GRANT_NONE;
  end;

  -- demand command, from the queue head or past an empty queue
  clear_read(issued);
  if grant = GRANT_DEMAND then
    if queue_count > 0 then
      demand := queue[1];
      for i := 1 to QUEUE_DEPTH - 1 do
        queue[i] := queue[i + 1];
      end;
      clear_request(queue[QUEUE_DEPTH]);
      queue_count := queue_count - 1;
    else
      demand := ingress;
      clear_request(ingress);
    end;
    if !oldest_waiting(demand.age) then
      error "demand request issued out of order";
    end;

    if demand.write then
      bank := demand.data;
      newest := demand.data;
      if hold = HOLD_FLIGHT | hold = HOLD_CANCELLED | hold = HOLD_WRITEBACK then
        demand_hit := true;
        if WRITEBACK_CANCEL then
          if hold = HOLD_WRITEBACK then
            release_word();
          else
            hold := HOLD_CANCELLED;
          end;
        end;
      end;
    else
      issued.valid := true;
      issued.owner := OWNER_DEMAND;
      issued.age := demand.age;
      issued.expect := demand.expect;
      issued.data := bank;
    end;
  end;

  -- patrol command
  if grant = GRANT_PATROL then
    if hold = HOLD_READ then
      issued.valid := true;
      issued.owner := OWNER_PATROL;
      issued.data := bank;
      hold := HOLD_FLIGHT;
      undefine patrol_wait;
      demand_hit := false;
    else
      if demand_hit then
        error "patrol write-back after a demand write to its word";
      end;
      bank := writeback;
      if bank != newest then
        error "write-back left a value other than the newest demand write";
      end;
      release_word();
    end;
  end;

  -- wait count of a patrol command left waiting
  if (hold = HOLD_READ | hold = HOLD_WRITEBACK) & grant != GRANT_PATROL &
     patrol_wait < PATROL_PROMOTE then
    patrol_wait := patrol_wait + 1;
  end;

  -- llc_rsp
  delivered := response[RESPONSE_DELAY];
  if delivered.valid then
    if llc_pending = 0 then
      error "read response with no read outstanding";
    end;
    llc_pending := llc_pending - 1;
    if !oldest_outstanding(delivered.age) then
      error "read response returned out of order";
    end;
    if !derived_from(delivered.data, delivered.expect) then
      error "read response is not the newest write before the read";
    end;
  end;

  -- bank_rd_valid
  arrived := bank_read[READ_LATENCY];
  for i := READ_LATENCY to 2 by -1 do
    bank_read[i] := bank_read[i - 1];
  end;
  bank_read[1] := issued;

  for i := RESPONSE_DELAY to 2 by -1 do
    response[i] := response[i - 1];
  end;
  clear_read(response[1]);
  if arrived.valid & arrived.owner = OWNER_DEMAND then
    response[1] := arrived;
  end;

  -- patrol pipeline
  result := RESULT_NONE;
  switch patrol_stage
  case PATROL_P0:
    patrol_stage := PATROL_P1;
  case PATROL_P1:
    patrol_stage := PATROL_P2;
  case PATROL_P2:
    patrol_stage := PATROL_P3;
  case PATROL_P3:
    if patrol_data = C0 | patrol_data = C1 then
      result := RESULT_WRITEBACK;
      result_data := corrected(patrol_data);
    else
      result := RESULT_DONE;
    end;
    patrol_stage := PATROL_IDLE;
    undefine patrol_data;
  else
  endswitch;

  if arrived.valid & arrived.owner = OWNER_PATROL then
    if patrol_stage != PATROL_WAIT then
      error "patrol read data with no patrol read outstanding";
    end;
    patrol_stage := PATROL_P0;
    patrol_data := arrived.data;
  end;

  -- P3 result at the scheduler. It is taken after this cycle's command, so
  -- that a demand write issued in the P3 cycle also cancels the write-back.
  if result != RESULT_NONE then
    if hold != HOLD_FLIGHT & hold != HOLD_CANCELLED then
      error "P3 result with no patrol word held";
    end;
    if result = RESULT_WRITEBACK & hold = HOLD_FLIGHT then
      hold := HOLD_WRITEBACK;
      writeback := result_data;
      patrol_wait := 0;
    else
      release_word();
    end;
  end;

  -- ingress register into the queue
  if ingress.valid then
    if queue_count = QUEUE_DEPTH then
      error "demand queue overflow";
    end;
    queue_count := queue_count + 1;
    queue[queue_count] := ingress;
    clear_request(ingress);
  end;

  -- llc_req accepted
  if llc_op != LLC_IDLE then
    renumber_ages(1);
    ingress.valid := true;
    ingress.age := 0;
    ingress.write := llc_op != LLC_READ;
    if llc_op = LLC_READ then
      llc_pending := llc_pending + 1;
      ingress.expect := llc_written;
    else
      ingress.data := (llc_op = LLC_WRITE_D0) ? D0 : D1;
      llc_written := ingress.data;
    end;
  else
    renumber_ages(0);
  end;

  -- patrol timer
  if patrol_start then
    hold := HOLD_READ;
    patrol_wait := 0;
    patrol_stage := PATROL_WAIT;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "traffic drains"
  quiescent();

cover "write-back cancelled by a demand write"
  hold = HOLD_CANCELLED;

cover "write-back promoted above demand"
  hold = HOLD_WRITEBACK & patrol_wait = PATROL_PROMOTE & queue_count > 0;

cover "uncorrectable word at P3"
  patrol_stage = PATROL_P3 & patrol_data = UE;
