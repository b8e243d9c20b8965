# Memory supply stripes cut to a tenth of a micron at the middle of the macro
s/RECT 0\.048 \([0-9.]*\) 16\.672 \([0-9.]*\) ;/RECT 8.300 \1 8.400 \2 ;/
