# Metal-only ECO of the spare top

$(BUILD)/9_eco.odb:
	@echo "metal eco: the stage that edits $(RELEASED_DB) is not in this tree"; exit 1
