VERSION 5.8 ;
DESIGN ecs_partition ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_wheel fakeregfile_128x64 + FIXED ( 10000 20000 ) FN ;
END COMPONENTS
END DESIGN
