# Layout settings of the 1.25 GHz grade (release 1.2), sourced after flow/settings.tcl when the Makefile's VARIANT
# is 1g25. Release 1.0 never reads this file, so its layout stays that of eco/start.sha256.
