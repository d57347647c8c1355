# One obstruction across the whole M7 layer, reserved tracks included
/^  OBS/,/^  END$/{
/^      LAYER M7 ;/a\        RECT 0 0 183.546 293.76 ;
}
