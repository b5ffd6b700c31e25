#!/bin/bash
head -c 4000000 "$1" > "$2"
