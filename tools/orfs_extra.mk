# read after the stock flow's Makefile: writes the placed level's DEF and views
.PHONY: export-level
export-level:
	$(OPENROAD_CMD) $(EXPORT_TCL)
