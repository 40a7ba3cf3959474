# Pin files

# Write the pin files again from a build of release 1.4.2, whose routed tile is release 1.3's and
# whose ECO top is release 1.4's. The grade keeps both sets of pins, so that its tile and top drop in.
PIN_SOURCE ?=
.PHONY: pin-files
pin-files:
	@test -n "$(PIN_SOURCE)" || { echo "pins: name the build of release 1.4.2 with PIN_SOURCE"; exit 1; }
	python3 scripts/pin_file.py $(PIN_SOURCE)/$(TILE)/final.def --out flow/pins/$(TILE).pins \
	  --label "the routed tile of release 1.3 as run F13 built it"
	python3 scripts/pin_file.py $(PIN_SOURCE)/$(TOP)_eco/final.def --out flow/pins/$(TOP).pins \
	  --label "the routed ECO top of release 1.4 as run F13 built it"
