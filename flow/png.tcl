# an 8-bit paletted PNG from rows that already carry their filter byte,
# written with Tcl's own zlib
proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc write_png {file width height palette pixels} {
    set png [binary format c8 {137 80 78 71 13 10 26 10}]
    append png [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
    append png [png_chunk PLTE [binary format c* $palette]]
    append png [png_chunk IDAT [zlib compress $pixels 9]]
    append png [png_chunk IEND ""]
    set channel [open $file wb]
    puts -nonewline $channel $png
    close $channel
}
