# Pictures for the documents

DOC_PICTURES := doc/pictures/$(TOP)_placed.png doc/pictures/$(TILE)_placed.png doc/pictures/$(TILE)_routed.png
.PHONY: doc-pictures

# Shrink the layout pictures to the sizes the documents show
doc/pictures/$(TOP)_%.png: $(TOP_DIR)/%.png
	convert $< -resize 1000x -strip PNG8:$@

doc/pictures/$(TILE)_%.png: $(TILE_DIR)/%.png
	convert $< -resize 500x -strip PNG8:$@

doc-pictures: $(DOC_PICTURES)
