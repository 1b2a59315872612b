# plants one bug at a time in a copy of rtl/lane; run.sh must fail on each (index arguments pick
# some, LANE_MUTANT_DIR moves the copies)
import os
import shutil
import subprocess
import sys

TOP = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

# name, file, text as written, text with the bug
MUTATIONS = [
    ("park rule five bytes", "lane_window.sv",
     "present_all_2[seven_2[spot] ? spot + 6 : spot + 5]", "present_all_2[seven_2[spot] ? spot + 5 : spot + 4]"),
    ("slot hcs end constant", "lane_checks.sv",
     "^ hcs_pick(HCS_FINAL, check_end_4[number]);", "^ hcs_pick(HCS_START, check_end_4[number]);"),
    ("no partial at eob", "lane_emit.sv",
     "events[PARTIAL_LAST]    = burst_end && walking_2", "events[PARTIAL_LAST]    = 1'b0 && walking_2"),
    ("no walk bypass", "lane_successor.sv",
     "assign bypass_next = token.valid && token.last", "assign bypass_next = 1'b0 && token.last"),
    ("no header walked before the head beat", "lane_window.sv",
     "back_present_0[offset] = token_0.head &&", "back_present_0[offset] = 1'b0 &&"),
    ("crc residue not advanced", "lane_checks.sv",
     "fcs_in        = steps ? fcs_beat_step(state.fcs) : state.fcs;", "fcs_in        = state.fcs;"),
    ("release ignores open frame", "lane_emit.sv",
     "needed  = s.walking && s.open && !s.skip && (s.parked || s.data);", "needed  = 1'b0;"),
    ("fill after a resume from before the beat", "lane_emit.sv",
     "token.head && !back_applied && entry.missing", "token.head && entry.missing"),
    ("no fill when a frame starts in the head beat", "lane_emit.sv",
     "token.head && !back_applied && entry.missing",
     "token.head && !slots_apply && !back_applied && entry.missing"),
    ("flush_done ahead of its row", "lane_events.sv",
     "flush_done  <= current_done ? current.flush : 2'b00;", "flush_done  <= incoming.flush;"),
    ("residue write not forwarded", "lane_checks.sv",
     "forward         <= token_5.valid && token_5.last &&", "forward         <= 1'b0 && token_5.last &&"),
    ("residue read ahead misses the write", "lane_checks.sv",
     "assign ahead          = ahead_pending ?", "assign ahead          = 1'b0 ?"),
    ("event row taken before its block RAM read", "lane_events.sv",
     "filled <= write_pointer != read_next;", "filled <= (write_pointer + 6'(placed)) != read_next;"),
    ("backlog never holds", "lane_events.sv",
     "backlog     <= count >= 6'd4;", "backlog     <= count >= 6'd63;"),
    ("resume beat ignores a full last beat", "lane_walk.sv",
     "token_in.hi == 5'd16 ? token_in.beat + 1'b1 : token_in.beat;", "token_in.beat;"),
    ("ready ignores the almost-full flags", "lane_issue.sv",
     "if (!hold && ready_after[can_pop])", "if (ready_after[pop])"),
    ("take writes over the head entry", "lane_issue.sv",
     "if (taking) queued[write_slot] <= incoming;", "if (taking) queued[read_slot] <= incoming;"),
    ("segments start while a queue is almost full", "lane_issue.sv",
     "assign pop     = can_pop && !hold;", "assign pop     = can_pop;"),
    ("read one cycle early", "lane_window.sv",
     "read_2   <= read_1;", "read_2   <= issued;"),
    ("residue loop not advanced", "lane_checks.sv",
     "fcs_gated_step(state.fcs, fcs_step, fcs_plain)", "fcs_gated_step(state.fcs, 1'b0, fcs_step || fcs_plain)"),
    ("exits of a last beat placed in the next token's beat", "lane_window.sv",
     "beat_next_3 <= !token_2.last ? token_1.beat :", "beat_next_3 <= 1'b1 ? token_1.beat :"),
    ("header before the beat summed without its first bytes", "lane_checks.sv",
     "if (back_from_4[offset]) back_sum_4", "if (1'b0) back_sum_4"),
    ("elen over len does not end the burst", "lane_checks.sv",
     "result.ends_burst = !header.fixed && (header.too_long || header.over);",
     "result.ends_burst = !header.fixed && header.too_long;"),
    ("parked header not walked on in the head beat that follows", "lane_successor.sv",
     "assign take = convert_1 && exit_in_1[spot].back[PLACE];", "assign take = 1'b0 && exit_in_1[spot].back[PLACE];"),
    ("start parked a beat early not walked on in the head beat", "lane_walk.sv",
     "assign own_far_head  = own_far && token_in.head;", "assign own_far_head  = 1'b0 && token_in.head;"),
    ("first hop of a stored parked place not taken", "lane_walk.sv",
     "({BEAT_BYTES{load_store}} & store_hop_spot)", "({BEAT_BYTES{1'b0}} & store_hop_spot)"),
    ("parked place one byte off", "lane_walk.sv",
     "carry_in[spot][3:0] == 4'(BEAT_BYTES - BACK + place);", "carry_in[spot][3:0] == 4'(BEAT_BYTES - BACK + place - 1);"),
    ("gap-only token writes the tail", "lane_window.sv",
     "if (captured.valid && captured.last && !captured.gap_only)", "if (captured.valid && captured.last)"),
    ("gap-only token reads staging", "lane_issue.sv",
     "read_en <= {active && !gap_only && link, active && !gap_only && !link};", "read_en <= {active && link, active && !link};"),
    ("gap-only token does not flush the open frame", "lane_emit.sv",
     "restart             <= token_1.valid && token_1.first && (token_1.sob || token_1.gap);",
     "restart             <= token_1.valid && token_1.first && (token_1.sob || token_1.gap && !token_1.gap_only);"),
    ("gap-only flush not counted", "lane_emit.sv",
     "events[PARTIAL_FIRST]   = restart && entry.walking && entry.open && !entry.skip;",
     "events[PARTIAL_FIRST]   = restart && !token.gap_only && entry.walking && entry.open && !entry.skip;"),
    ("gap-only token ends a byte after its start", "lane_issue.sv",
     "entry.last_end   = {1'b0, segment.start[3:0]};", "entry.last_end   = {1'b0, segment.start[3:0]} + 5'd1;"),
    ("gap-only token takes two cycles", "lane_issue.sv",
     "entry.cycles     = 5'd1;", "entry.cycles     = 5'd2;"),
    ("gap-only descriptor not ready behind a one-cycle token", "lane_issue.sv",
     "entry.one_cycle  = 1'b1;", "entry.one_cycle  = 1'b0;"),
    ("first error of a later round not marked", "lane_events.sv",
     "assign error_place[place] = current_valid && current.error_place[turn] == 2'(place);",
     "assign error_place[place] = current_valid && turn == 2'd0 && current.error_place[turn] == 2'(place);"),
    ("later round gives the position of the row's first round", "lane_events.sv",
     "event_error_position <= current.error_position[turn];", "event_error_position <= current.error_position[0];"),
    ("round's sid and position from every origin with an error in it", "lane_events.sv",
     "round_first[round][origin] = round_origins[round][origin] && !origin_so_far;",
     "round_first[round][origin] = round_origins[round][origin];"),
    ("bytes before lo kept in the carried header's tree", "lane_checks.sv",
     "hcs_lo_part_5[offset] <= hcs_part_4[offset] & {16{from_lo_4[offset]}};",
     "hcs_lo_part_5[offset] <= hcs_part_4[offset];"),
    ("carried check without its tree half", "lane_emit.sv",
     "continuing_hcs_ok_1   <= continuing_hcs_in == continuing_hcs_tree_in;",
     "continuing_hcs_ok_1   <= continuing_hcs_in == '0;"),
]


def main():
    only = [int(arg) for arg in sys.argv[1:]]
    unnoticed = 0
    for index, (name, file, old, new) in enumerate(MUTATIONS):
        if only and index not in only:
            continue
        work = os.path.join(os.environ.get("LANE_MUTANT_DIR", os.path.join(TOP, "build", "lane", "mutants")), str(index))
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(os.path.join(TOP, "rtl", "lane"), os.path.join(work, "rtl"))
        path = os.path.join(work, "rtl", file)
        with open(path) as source:
            text = source.read()
        if text.count(old) != 1:
            print(f"{index} {name}: text not found once")
            unnoticed += 1
            continue
        with open(path, "w") as source:
            source.write(text.replace(old, new))
        env = dict(os.environ, LANE_RTL=os.path.join(work, "rtl"), LANE_TB_DIR=os.path.join(work, "tb"))
        result = subprocess.run([os.path.join(TOP, "tb", "unit", "lane", "run.sh")], env=env,
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(("ERROR", "FAIL", "PASS"))]
        caught = result.returncode != 0
        unnoticed += not caught
        print(f"{index} {name}: {'caught' if caught else 'NOT CAUGHT'}; " + " | ".join(lines[:1] + lines[-1:]))
    return 1 if unnoticed else 0


if __name__ == "__main__":
    sys.exit(main())
