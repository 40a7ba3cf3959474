# Pictures for the documents

# Both levels placed and routed, the routed ECO top and a close-up of the spares that the ECO uses
DOC_PICTURES := $(foreach name,placed routed,doc/pictures/$(TOP)_$(name).png doc/pictures/$(TILE)_$(name).png) \
  doc/pictures/$(TOP)_eco_routed.png doc/pictures/$(TOP)_eco_spares.png
.PHONY: doc-pictures eco-spares-picture

# Close-up of the top's south-west corner: spare clusters 0 and 17, the register block and the ECO's new wires
# Highlights are drawn only by a session with the viewer's window, which stays off screen.
ECO_SPARES_AREA := 0 0 70 45
ECO_SPARES_PATCH := eco/spares.txt
$(BUILD)/$(TOP)_eco/spares_picture.hash: STAMP_TEXT = $(ECO_SPARES_AREA)
$(BUILD)/$(TOP)_eco/spares_picture.hash: $(BUILD)/$(TOP)_eco/final.def scripts/picture_spares.tcl $(ECO_SPARES_PATCH) FORCE
	$(stamp)
$(BUILD)/$(TOP)_eco/spares.png: $(BUILD)/$(TOP)_eco/spares_picture.hash
	@echo "eco: picture of the spares in use"
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/$(TOP)_eco/final.def PICTURE=$@ PICTURE_AREA="$(ECO_SPARES_AREA)" \
	  PICTURE_RESOLUTION=0.05 MACRO_LEFS="$(TOP_LATE_LEFS)" ECO_NETLIST_PATCH=$(ECO_SPARES_PATCH) \
	  $(VIEWER) -gui -no_init -no_splash -exit scripts/picture_spares.tcl > $(BUILD)/$(TOP)_eco/spares_picture.log 2>&1 \
	  || (tail -30 $(BUILD)/$(TOP)_eco/spares_picture.log; exit 1)
	@grep "^picture:" $(BUILD)/$(TOP)_eco/spares_picture.log
eco-spares-picture: $(BUILD)/$(TOP)_eco/spares.png

# Shrink the layout pictures to the sizes the documents show
doc/pictures/$(TOP)_%.png: $(TOP_DIR)/%.png
	convert $< -resize 1000x -strip PNG8:$@

doc/pictures/$(TOP)_eco_%.png: $(BUILD)/$(TOP)_eco/%.png
	convert $< -resize 1000x -strip PNG8:$@

doc/pictures/$(TILE)_%.png: $(TILE_DIR)/%.png
	convert $< -resize 500x -strip PNG8:$@

doc-pictures: $(DOC_PICTURES)
