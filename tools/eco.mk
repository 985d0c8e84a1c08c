# METAL-ONLY CHANGE
# The scratch design's route runs without timing: only the change's nets are routed,
# and sign-off times the spliced result.
ECO_ROUTE_ARGS := -no_timing

# The router's length bound on each net that the change lays anew.
ECO_ROUTE_HOOK := $(abspath tools/eco_route_limits.tcl)

# EQUIVALENCE OF THE REVISIONS
# The routed A1 or B1 netlist against the patched RTL: equiv_job with the copy's RTL,
# include folder and synthesis stages as hints. With A0's hints the search paired no
# register and ended without an answer (runs record 040).
sat_equiv_job = $(subst -I rtl ,-I $(SAT_SRC)/rtl ,$(subst build/synth/stages,$(SAT_SRC)/synth/stages,$(subst \
    $(RTL_FILES),$(SAT_RTL_FILES),$(call equiv_job,$(1),$(2)))))
