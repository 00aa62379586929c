#!/bin/bash
# Detailed route of the ECO in rounds, each from the ECO's placed database
#
# A round runs flow/eco_route.tcl with every base wire held except the nets
# in the release list. When a round ends on violations, the nets that its
# markers name join the list and the next round starts again from INPUT_DB,
# so each round routes the patch with more of its neighbours free to move.
# Every round but the last is bounded at ROUND_ITERATIONS (the first at
# FIRST_ITERATIONS, since it only finds the blocked spots); the last runs to
# END_ITERATION, or to the end when that is empty, where eco_route.tcl stops
# on any violation left.
#
# With CONTINUE=1 each round after the first starts from the last round's
# routed database instead, and releases every net with wiring within
# CONTINUE_MARGIN um of its markers (flow/marker_nets.tcl), with their guides
# taken from INPUT_DB (flow/dump_guides.tcl). Routing some 2,700 nets from
# the placed database again in each round left 16 and 20 violations at new
# places each time, and releasing only the nets that the markers name left
# 37 after four iterations (runs/19).
#
# Environment: INPUT_DB, OUTPUT_DB, REPORT_DIR, LOG_DIR, OPENROAD, ROUNDS,
# FIRST_ITERATIONS, ROUND_ITERATIONS, END_ITERATION (may be empty), CONTINUE
# (0 unless set), CONTINUE_MARGIN.
set -euo pipefail

: "${INPUT_DB:?}" "${OUTPUT_DB:?}" "${REPORT_DIR:?}" "${LOG_DIR:?}" "${OPENROAD:?}"
: "${ROUNDS:?}" "${FIRST_ITERATIONS:?}" "${ROUND_ITERATIONS:?}"
END_ITERATION=${END_ITERATION:-}
CONTINUE=${CONTINUE:-0}

stage=$(basename "${OUTPUT_DB%.odb}")
release=$REPORT_DIR/$stage.release.txt
summary=$REPORT_DIR/$stage.rounds.txt
: > "$release"
: > "$summary"

round_input=$INPUT_DB
guides=
for round in $(seq 1 "$ROUNDS"); do
    round_db=${OUTPUT_DB%.odb}_round$round.odb
    round_stage=$(basename "${round_db%.odb}")
    round_report=$REPORT_DIR/$round_stage.drc.rpt
    if [ "$round" -eq 1 ]; then
        bound=$FIRST_ITERATIONS
    elif [ "$round" -lt "$ROUNDS" ]; then
        bound=$ROUND_ITERATIONS
    else
        bound=$END_ITERATION
    fi
    released=$(grep -c . "$release" || true)
    echo "eco_route_rounds: round $round, $released nets released, bound '${bound:-none}'"
    rm -f "$round_report"
    env INPUT_DB="$round_input" OUTPUT_DB="$round_db" REPORT_DIR="$REPORT_DIR" RELEASE="$release" \
        ${bound:+END_ITERATION=$bound} ${guides:+GUIDES=$guides} \
        $OPENROAD flow/eco_route.tcl 2>&1 | tee "$LOG_DIR/$round_stage.log"
    test "${PIPESTATUS[0]}" -eq 0

    # The report lists one violation per entry, opened by its type line, and
    # names its nets on the srcs line. A report that cannot be read stops the
    # stage rather than read as clean.
    test -f "$round_report"
    violations=$(grep -c '^violation type:' "$round_report" || true)
    logged=$(grep -o 'nets routed, [0-9]* routing violations' "$LOG_DIR/$round_stage.log" | grep -o '[0-9]* routing' | grep -o '[0-9]*')
    if [ "$violations" != "$logged" ]; then
        echo "eco_route_rounds: $round_report holds $violations violations, the route logged $logged" >&2
        exit 1
    fi
    echo "round $round: $released nets released, bound ${bound:-none}, $violations violations" >> "$summary"

    if [ "$violations" -eq 0 ]; then
        ln -f "$round_db" "$OUTPUT_DB"
        cp "$round_report" "$REPORT_DIR/$stage.drc.rpt"
        echo "eco_route_rounds: round $round ends without violations"
        exit 0
    fi
    if [ "$round" -eq "$ROUNDS" ]; then
        # Only a bounded last round reaches here (eco_route.tcl stops an
        # unbounded one on its violations); its database is passed on as
        # DROUTE_END_ITERATION passes on a trial route.
        ln -f "$round_db" "$OUTPUT_DB"
        cp "$round_report" "$REPORT_DIR/$stage.drc.rpt"
        echo "eco_route_rounds: last round bounded at $bound iterations, $violations violations passed on"
        exit 0
    fi

    # Nets named by the markers, without the supply nets
    nets=$(grep '^[[:space:]]*srcs:' "$round_report" | grep -o 'net:[^ ]*' | sed 's/^net://' \
           | grep -v -x -e VDD -e VSS || true)
    if [ -z "$nets" ]; then
        echo "eco_route_rounds: round $round ends on $violations violations that name no signal net" >&2
        exit 1
    fi
    if [ "$CONTINUE" = 1 ]; then
        : "${CONTINUE_MARGIN:?}"
        env INPUT_DB="$round_db" REPORT="$round_report" MARGIN="$CONTINUE_MARGIN" OUT="$release.near" \
            $OPENROAD flow/marker_nets.tcl 2>&1 | tee "$LOG_DIR/${round_stage}_near.log"
        test "${PIPESTATUS[0]}" -eq 0
        { cat "$release.near"; echo "$nets"; } | sort -u | grep . > "$release" || true
        guides=$REPORT_DIR/${round_stage}.guides.txt
        env INPUT_DB="$INPUT_DB" NETS="$release" GUIDES="$guides" \
            $OPENROAD flow/dump_guides.tcl 2>&1 | tee "$LOG_DIR/${round_stage}_guides.log"
        test "${PIPESTATUS[0]}" -eq 0
        round_input=$round_db
        continue
    fi
    before=$(grep -c . "$release" || true)
    { cat "$release"; echo "$nets"; } | sort -u | grep . > "$release.new" || true
    mv "$release.new" "$release"
    after=$(grep -c . "$release" || true)
    if [ "$after" -eq "$before" ]; then
        echo "eco_route_rounds: round $round names no net that is not released already" >&2
        exit 1
    fi
done
