# ----------------------------------------------------------------------------
# pnr.mk  Place-and-route executable for the layout flow
# ----------------------------------------------------------------------------
OPENROAD_EXE ?= /usr/local/bin/laypnr
