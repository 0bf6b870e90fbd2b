# openroad -exit scripts/top_picture.tcl, with TOP_DEF, TILE_LEF and TOP_IMAGE set
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
read_def $::env(TOP_DEF)

# cells and signal wiring, without the supply nets
# Layer colors can be set only in a viewer session, so the drawing runs in one without a window. Each
# layer is drawn faint, so that the cells and the lower layers show through the dense wiring above them.
set frame [file normalize [file join [file dirname $::env(TOP_DEF)] top_picture.ppm]]
gui::show {
  foreach net {Power Ground} {
    gui::set_display_controls "Nets/$net" visible false
  }
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Layers/M1" visible false
  foreach {layer color} {M2 ff4040 M3 ffa030 M4 ffff40 M5 40ff40 M6 40c0ff M7 ff60ff} {
    gui::set_display_controls "Layers/$layer" color "#${color}14"
  }
  save_image -width 1200 $frame
} false

# eight levels a color channel
# The viewer writes every pixel in full color, about 1 MB at this width, and eight levels a channel keep
# the picture to about a quarter of that.
set channel [open $frame rb]
set data [read $channel]
close $channel
file delete $frame
regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height
binary scan [string range $data [string length $header] end] cu* samples
for {set value 0} {$value < 256} {incr value} {
  lappend levels [expr {round(round($value * 7 / 255.0) * 255 / 7.0)}]
}
set pixels [binary format c* [lmap sample $samples {lindex $levels $sample}]]

# png
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set stride [expr {$width * 3}]
set rows {}
for {set row 0} {$row < $height} {incr row} {
  append rows \x00 [string range $pixels [expr {$row * $stride}] [expr {($row + 1) * $stride - 1}]]
}
set png "\x89PNG\r\n\x1a\n"
append png [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [png_chunk tEXt "Comment\x00Drawn by make top-picture (scripts/top_picture.tcl) from $::env(TOP_DEF)"]
append png [png_chunk IDAT [zlib compress $rows 9]]
append png [png_chunk IEND {}]
set channel [open $::env(TOP_IMAGE) wb]
puts -nonewline $channel $png
close $channel
