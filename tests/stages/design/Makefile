# toy's own stage after the flow, as the project's ECO rules are written

ECO = build/results/fake/toy/eco
ECO_BUFFERS = BUFx4

$(ECO)/6_final.odb: build/results/fake/toy/base/4_cts.odb flow/toy/eco.tcl
	mkdir -p $(ECO)
	echo eco >> build/ran.log
	{ cat $^; echo '$(ECO_BUFFERS)'; } > $@
	cp $@ $(ECO)/6_final.spef
	cp $@ $(ECO)/6_final.gds
