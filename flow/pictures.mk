# Pictures for the documents

# The release 1.1 ECO top's pictures stay as that release made them, so only the levels' own are redone
DOC_PICTURES := $(foreach name,placed routed,doc/pictures/$(TOP)_$(name).png doc/pictures/$(TILE)_$(name).png)
.PHONY: doc-pictures

# Shrink the layout pictures to the sizes the documents show
doc/pictures/$(TOP)_%.png: $(TOP_DIR)/%.png
	convert $< -resize 1000x -strip PNG8:$@

doc/pictures/$(TOP)_eco_%.png: $(BUILD)/$(TOP)_eco/%.png
	convert $< -resize 1000x -strip PNG8:$@

doc/pictures/$(TILE)_%.png: $(TILE_DIR)/%.png
	convert $< -resize 500x -strip PNG8:$@

doc-pictures: $(DOC_PICTURES)
