# Stage databases

# Load a stage's database and the slow corner's libraries
proc open_stage {build name libraries} {
    set database $build/$name.odb
    if {![file exists $database]} {
        error "missing database $database; run the stage before $name first"
    }
    puts "stage: reading $database"
    read_db $database
    foreach library $libraries {
        read_liberty $library
    }
}

# Write a stage's database and DEF
proc save_stage {build name} {
    file mkdir $build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "stage: wrote $build/$name.odb and $build/$name.def"
}
