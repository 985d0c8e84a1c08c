#!/bin/bash
# Patch, route and splice one revision of the saturation interrupt.
# ECO_DIR, BASE_ODB, BASE_DEF, BASE_NETLIST and ROUTER_RUN come from make.
set -e
flow=$(cd "$(dirname "$0")" && pwd)
lef=$PLATFORM_DIR/lef
mkdir -p "$ECO_DIR"
cd "$ECO_DIR"

python3 "$flow/eco_taps.py" "$BASE_NETLIST" "$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$BASE_DEF" taps.tsv > taps.log
: > unreachable.txt
: > released.txt
patched=0
for try in 1 2 3 4 5 6 7 8 9 10; do
    # PATCH
    if [ $patched = 0 ]; then
        TAPS=taps.tsv ECO_UNREACHABLE=unreachable.txt $ROUTER_RUN "$flow/eco_sat.tcl" > patch.log 2>&1 || { tail -5 patch.log; exit 1; }
        patched=1
    fi

    # ROUTE
    python3 "$flow/eco_route.py" scratch eco.def changes.tsv "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" \
        taps.tsv released.txt scratch.def nets.tsv > scratch_$try.log
    cat scratch_$try.log
    rm -f routed.def
    SCRATCH_DEF=scratch.def $ROUTER_RUN "$flow/eco_route.tcl" > route_$try.log 2>&1 || true

    # A spare whose pin is shut in goes on the list and the patch is made again.
    shut=$(sed -n 's/.*No access point for \([^/]*\)\/.*/\1/p' route_$try.log | sort -u)
    if [ -n "$shut" ]; then
        echo "eco_sat: try $try, no way into $shut"
        echo "$shut" >> unreachable.txt
        patched=0
        continue
    fi
    if [ ! -s routed.def ]; then
        tail -5 route_$try.log
        exit 1
    fi

    # Fixed nets round a violation of the routed ones are routed with them next time,
    # from further away while none is left nearer.
    if python3 "$flow/eco_route.py" check scratch_drc.rpt nets.tsv > /dev/null; then
        echo "eco_sat: try $try routed"
        break
    fi
    grown=0
    for radius in 5 15 40; do
        before=$(wc -l < released.txt)
        python3 "$flow/eco_route.py" release eco.def scratch_drc.rpt nets.tsv "$lef/sg13g2_tech.lef" taps.tsv released.txt $radius
        if [ "$(wc -l < released.txt)" != "$before" ]; then
            grown=1
            break
        fi
    done
    if [ $grown = 0 ]; then
        echo "eco_sat: try $try left violations and no net to release"
        break
    fi
done

# The route must be clean on every net that it laid.
python3 "$flow/eco_route.py" check scratch_drc.rpt nets.tsv
python3 "$flow/eco_route.py" splice eco.def routed.def nets.tsv final.def
